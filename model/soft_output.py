# Traceback of one half from its known final state and the soft bytes of its data symbols

from symbols import label, label_bits

DATA_STEPS = 58


def trace_states(steps, final_state):
    """Traced state at each step t = 0 to 60, ending in final_state."""
    states = [0] * len(steps)
    state = final_state
    for t in reversed(range(len(steps))):
        states[t] = state
        state = steps[t].pred[state]
    return states


def trace(steps, final_state):
    """(u, rival u, rel) of the traced path for t = 0 to 60."""
    states = trace_states(steps, final_state)
    path = []
    for step, state in zip(steps, states):
        rival = 8 * (state >> 1) + step.rival_member[state]
        path.append((step.symbol[state], rival, step.rel[state]))
    return path


def soft_bytes(mod, u, rival, rel):
    """A label bit that the rival symbol shares keeps the full reliability 63."""
    value = label(mod, u)
    differ = value ^ label(mod, rival)
    width = label_bits(mod)
    soft = []
    for i in range(width):
        shift = width - 1 - i
        reliability = rel if (differ >> shift) & 1 else 63
        soft.append((((value >> shift) & 1) << 7) | reliability)
    return soft
