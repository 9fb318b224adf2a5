# Timing settings of the top's views

# Time the inputs of a gate that share one net one by one, as OpenSTA does
# The router's default times them as switching together, which neither flat timing nor a parent's
# timer does, and the ring inputs' check arcs then stood up to 20 ps apart from theirs.
set_joint_inputs 0
