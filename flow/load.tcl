source $::env(FLOW_BUILD)/objects/vars.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# libraries at the slow and fast corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# The functional constraints, read so that a name that matches nothing and an endpoint left without a
# constraint stop the stage. Their case analysis holds scan_en low, which leaves the scan input checks of
# the SDFH flops in place (their unconditional arcs), so hold repair also covers the shift paths.
proc load_design {odb} {
  read_db $odb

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

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}
