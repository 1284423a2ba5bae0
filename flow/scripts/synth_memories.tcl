# Synthesis hook (SYNTH_CANONICALIZE_TCL): maps the RTL's arrays to flip-flops
# one word at a time, before the synthesis script can merge words into wider
# ones. The merge renamed registers (u_row_buffer.check_out[1][k] came out as
# check_out[0][16+k]), so that the sign-off comparison with the RTL could not
# pair them. Processes are read without ROM inference, as that comparison does.
yosys proc -norom
yosys memory_collect
yosys memory_map
yosys opt_clean
