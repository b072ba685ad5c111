set mode $::env(CHECK_MODE)
set failures 0

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# names that match nothing
# The mode's SDC is read as sign-off reads it, with the test inputs held by
# case analysis, although the flow leaves them free. Every warning that OpenSTA
# gives while reading it counts, since an object that is not found only
# warns and the constraint then applies to nothing.
unset -nocomplain ::env(MTT_TEST_INPUTS_FREE)
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    utl::warn FLW 951 "$mode constraints: $line"
    incr failures
  }
}

# unconstrained endpoints
# In shift the clock gates' test enable is held at 1, and OpenSTA passes no
# edge through such a gate, so every gated register would read as
# unconstrained. Sign-off times them, and here only the functional mode is
# held to check_setup.
if {$mode ne "shift"} {
  if {![check_setup -verbose]} {
    utl::warn FLW 952 "$mode constraints: check_setup is not clean"
    incr failures
  }
}

if {$failures > 0} {
  utl::error FLW 950 "$mode constraints: $failures failures in [file tail $::env(CHECK_SDC)]"
}
utl::info FLW 953 "$mode constraints: clean"
