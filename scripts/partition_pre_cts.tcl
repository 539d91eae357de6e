# The tree builder would give the banks a tree of their own, clocked well before the registers,
# so their clock pins leave the tree until it is built.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::bank_clock_pins $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# trunk rule: double width and spacing on the clock layers
create_ndr -name clock_trunk -width {M4:M6 *2} -spacing {M4:M6 *2}
