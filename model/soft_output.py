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


def trace_bits(steps, final_state):
    """(u, best label of the step, r_k by label bit k) of the traced path for t = 0 to 60."""
    states = trace_states(steps, final_state)
    path = []
    for step, state in zip(steps, states):
        best_label = sum(bit << k for k, bit in enumerate(step.best_bit))
        path.append((step.symbol[state], best_label, list(step.bit_rel)))
    return path


def bit_soft_bytes(mod, u, best_label, bit_rel):
    """A label bit on which the traced symbol and the step's best one disagree gets rel 0."""
    value = label(mod, u)
    width = label_bits(mod)
    soft = []
    for i in range(width):
        k = width - 1 - i
        hard = (value >> k) & 1
        reliability = bit_rel[k] if hard == (best_label >> k) & 1 else 0
        soft.append((hard << 7) | reliability)
    return soft
