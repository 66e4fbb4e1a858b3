# The empty change: no spare is taken and no pin moves, so the ECO stage leaves the routed database as it was
