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
    """(u, md) of the traced path for t = 0 to 60."""
    states = trace_states(steps, final_state)
    return [(step.symbol[state], step.md[state]) for step, state in zip(steps, states)]


def soft_bytes(mod, u, md, so_shift):
    reliability = min(63, md >> so_shift)
    value = label(mod, u)
    width = label_bits(mod)
    return [(((value >> (width - 1 - i)) & 1) << 7) | reliability for i in range(width)]
