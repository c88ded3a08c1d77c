# nma_tile session with SS and FF loaded
# Setup is repaired at SS and hold at FF in the same session, so both corners
# are loaded. The macro has a typical view only and serves both.

source [file dirname [info script]]/../flow/common/platform.tcl

set_thread_count $::env(THREADS)
suppress_message STA 1212

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [liberty_files $corner {LVT RVT SLVT}] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_lib
}
