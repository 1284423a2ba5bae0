# Synthesis script (SYNTH_SCRIPT): the flow's own synthesis script, with
# Yosys's clockgate pass run just ahead of flip-flop mapping. At that point the
# registers are single-bit flip-flops that keep the RTL's load enables, and the
# pass gives every set of at least CLOCK_GATE_MIN_FLOPS flip-flops that share a
# clock and an enable one integrated clock gate in place of its hold
# multiplexers. The gate is the controllers' cell (rtl/mdm_clock_gate.sv), with
# its test pin SE tied low here; the scan step connects SE to scan_en, as it
# does the scan flops' enables. The RTL is unchanged.
# The controllers' gates (u_occ_*.u_burst_gate.u_icg) come from the RTL.
yosys -import
set reset_enable_map [file join [file dirname [info script]] reset_enable_map.v]
rename dfflibmap flow_dfflibmap
proc dfflibmap {args} {
  # A register whose synchronous reset overrides its enable would lose the
  # enable in mapping, since the kit has no flop with a synchronous reset.
  # It becomes a flop that loads on either, with the reset value on D, and
  # can then be gated too.
  techmap -map $::reset_enable_map t:\$_SDFFE_*
  opt_merge
  opt_clean
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  # The inferred gates are the only ones without a name from the RTL, and
  # become clock_gate_0 and up, which the scripts after synthesis tell apart
  # from the controllers' gates.
  yosys rename -enumerate -pattern clock_gate_% t:ICGx1_ASAP7_75t_R
  flow_dfflibmap {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
