# ------------------------------------------------------------------------------
# canonicalize.tcl    Register arrays mapped to flops by element
# ------------------------------------------------------------------------------

# The memory passes of synthesis merge two elements of an array written
# together into one wide word, so omega_term[1] came out as bits 8 to 15 of
# omega_term[0], and the comparison with the RTL paired the registers wrongly.
# Mapping the arrays here, before those passes, keeps one register an element
# under the RTL's name.
memory_collect
memory_map
opt_clean
