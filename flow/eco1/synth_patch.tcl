# ============================================================================
# synth_patch.tcl
# ECO 1 applied to release 1.1's synthesized tile
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ECO_SYNTH_IN)
link_design mvpp_tile

set block [ord::get_db_block]
set db [ord::get_db]

# The tile reset drives east_reset_n directly in the synthesized netlist.
set reset [[$block findBTerm east_reset_n] getNet]
set and_master [$db findMaster sg13g2_and2_1]

foreach {side port} {west west_exchange_in[21] east east_exchange_in[21]} {
  set valid [[$block findBTerm $port] getNet]
  set name "eco1_${side}_exchange_valid"
  set gate [odb::dbInst_create $block $and_master $name]
  set gated [odb::dbNet_create $block "${name}_net"]
  set loads 0
  foreach iterm [$valid getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gated
      incr loads
    }
  }
  [$gate findITerm A] connect $valid
  [$gate findITerm B] connect $reset
  [$gate findITerm X] connect $gated
  utl::info FLW 80 "$side: $name takes $loads loads of $port, reset from [$reset getName]"
}

write_verilog $::env(ECO_SYNTH_OUT)
