# Line format of the test vector files

from fixed import to_signed
from jdet import Burst

HEADER = 0xB0
FRAME = 0xF0
END = 0xEE

# Format of the frame, the value to program into CTRL[1] before the burst
SOFT_SIGNED_BIT = 28


def header_line(burst):
    return ((HEADER << 56) | burst.carrier | (burst.slot << 2) | (burst.mod << 5) | (burst.tsc << 6)
            | (burst.itsc << 9) | (burst.in_shift << 16) | (burst.bm_shift << 20)
            | (burst.so_shift << 24) | (burst.soft_signed << SOFT_SIGNED_BIT))


def sample_line(sample):
    i, q = sample
    return (i & 0xFFFFFF) | ((q & 0xFFFFFF) << 24)


def frame_lines(words):
    lines = [(FRAME << 56) | (len(words) << 32) | words[0]]
    lines.extend(words[1:])
    return lines


def case_text(entries):
    """File text for a list of (burst, frame words)."""
    lines = []
    for burst, words in entries:
        lines.append(header_line(burst))
        lines.extend(sample_line(sample) for sample in burst.raw)
        lines.extend(frame_lines(words))
    lines.append(END << 56)
    return "".join("%016x\n" % line for line in lines)


def read_case(path):
    """(burst, expected frame words) for every burst of a vector file."""
    with open(path) as handle:
        lines = [int(text, 16) for text in handle.read().split()]
    entries = []
    position = 0
    while lines[position] >> 56 != END:
        line = lines[position]
        if line >> 56 != HEADER:
            raise ValueError("%s: line %d is not a burst header" % (path, position + 1))
        raw = []
        for sample in lines[position + 1:position + 149]:
            raw.append((to_signed(sample, 24), to_signed(sample >> 24, 24)))
        burst = Burst(line & 3, (line >> 2) & 7, (line >> 5) & 1, (line >> 6) & 7, (line >> 9) & 7,
                      raw, (line >> 16) & 15, (line >> 20) & 15, (line >> 24) & 7,
                      (line >> SOFT_SIGNED_BIT) & 1)
        position += 149

        frame = lines[position]
        if frame >> 56 != FRAME:
            raise ValueError("%s: line %d is not a frame line" % (path, position + 1))
        count = (frame >> 32) & 0xFFFF
        words = [frame & 0xFFFFFFFF] + [word & 0xFFFFFFFF for word in lines[position + 1:position + count]]
        position += count
        entries.append((burst, words))
    return entries
