source $::env(FLOW_BUILD)/objects/vars.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# libraries at the slow and fast corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# The database with the estimates of wire resistance and capacitance, and the cells that repair may not use.
proc read_design {odb} {
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Against the extraction of the routed signoff-1 database, nets over 10 fF carried 8 to 21% more
  # capacitance than their global routes estimated, and 24 to 36% more than placement estimated, with
  # resistance within 5% (runs/correlation-1.rst). The estimates are raised to match.
  foreach {layer resistance capacitance} {
    M2 4.62311E-02 1.84542E-01
    M3 3.63251E-02 1.53955E-01
    M4 2.03083E-02 1.89434E-01
    M5 1.93005E-02 1.71593E-01
    M6 1.18619E-02 1.76146E-01
    M7 1.25311E-02 1.47030E-01
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.15 * $capacitance}]
  }
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.25 * 1.73323E-01}]
  set_dont_use $::env(DONT_USE_CELLS)
}

# The functional constraints, read so that a name that matches nothing and an endpoint left without a
# constraint stop the stage. Their case analysis holds scan_en low, which leaves the scan input checks of
# the SDFH flops in place (their unconditional arcs), so hold repair also covers the shift paths. Once the
# tree is built, the port budgets count from the register nearest the mean clock arrival at the time they
# are read, and OpenSTA can't move them later, so the stages after the tree read them once the parasitics
# that they time with are in place. Read before any parasitics, as in route-12-1, they counted from a
# register that its global routes clocked 52 ps after the mean.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc constraints/cfr_func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages problem]} {
    error "constraints/cfr_func.sdc does not read clean: $problem"
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[regexp {Warning: There (is|are) [0-9]+ [^\n]*} $messages problem]} {
    error "constraints/cfr_func.sdc leaves the design open: $problem"
  }
}

# the stages before the tree, whose clocks are ideal
proc load_design {odb} {
  read_design $odb
  read_constraints
}
