# Result frame: header word and soft bytes packed four to a word


def header(carrier, slot, mod, late=0, signed=0):
    return carrier | (slot << 2) | (mod << 5) | (late << 6) | (signed << 7)


def signed_byte(value):
    """Soft byte {hard, 0, rel} in the signed format: +rel for a hard 0, -rel for a hard 1."""
    rel = value & 0x3F
    return (-rel if value >> 7 else rel) & 0xFF


def pack(soft):
    words = []
    for i in range(0, len(soft), 4):
        word = 0
        for j, value in enumerate(soft[i:i + 4]):
            word |= value << (8 * j)
        words.append(word)
    return words
