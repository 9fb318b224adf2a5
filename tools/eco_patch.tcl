# Functional patch on the frozen synthesized netlist

source $::env(FLOW_SETTINGS)/kit.tcl
source $::env(FLOW_SETTINGS)/lnk_top.tcl
set_thread_count $::env(FLOW_THREADS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
foreach lib [concat $slow_libs $::env(FLOW_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(ECO_FROZEN_NETLIST)
link_design $top_module
set out $::env(ECO_OUT)

# Write the frozen netlist as the router reads it, with the register cells and output pins
if {![info exists ::env(FLOW_ECO_PATCH)]} {
  write_verilog $out/frozen.v
  set registers [open $out/register_cells.txt w]
  set outputs [open $out/output_pins.txt w]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isSequential]} {
        puts $registers [$master getName]
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
          puts $outputs "[$master getName] [$mterm getName]"
        }
      }
    }
  }
  close $registers
  close $outputs
  exit 0
}

# Apply the patch to the frozen netlist, for the proofs; with ECO_KEEP_PINS no pin of a frozen cell
# moves, so only the new registers and cells stand beside the frozen logic
source $::env(FLOW_DIR)/backend_procs.tcl
source $::env(FLOW_DIR)/eco_apply.tcl
source $::env(FLOW_ECO_PATCH)
set block [ord::get_db_block]
set touched [dict create]
if {[info exists ::env(ECO_KEEP_PINS)]} {
  dict set patch changed {}
}
apply_patch $patch {}
write_verilog $::env(ECO_NETLIST)
