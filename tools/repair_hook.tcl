# Repair settings of the top

# Leave out the router's noise cures
# The router buffers nets that run over or into hardened blocks, and resets, to sharpen their edges
# against switching neighbours. No sign-off limit asks for that: slew is held to the Liberty limit
# and crosstalk is not judged. At the top these cures took over 8,000 buffers at global route.
set_signoff_parts -noise_cures 0
