# Libraries, corners and wire values, sourced first by every stage

set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef

# timing views at FF (hold) and SS (setup)
# FF is read first because the corner read first decides which arc groups a
# cell keeps. The kit's RVT XOR2 and XNOR2 cells at FF have a third group
# from each input that their SS views lack, and with SS read first hold
# repair saw up to 9.6 ps more delay on those paths than they have at FF.
# Read this way, SS times the extra group with the FF tables, which can only
# understate its minimum delay at SS.
set corner_process {fast FF slow SS}

# FIRST_CORNER=slow reads SS first, as release 1.0's sessions did. Only the
# hold check's probe sets it, to time the optimistic reading on purpose.
if {[info exists ::env(FIRST_CORNER)]} {
  set corner_process [dict merge [list $::env(FIRST_CORNER) [dict get $corner_process $::env(FIRST_CORNER)]] \
    $corner_process]
}

# A stage that sets CORNER loads that corner alone. The Liberty models need
# this, because with both corners loaded the fast model takes the slow
# corner's minimum period.
if {[info exists ::env(CORNER)]} {
  set corner_process [list $::env(CORNER) [dict get $corner_process $::env(CORNER)]]
}
define_corners {*}[dict keys $corner_process]
foreach {corner process} $corner_process {
  foreach vt {RVT LVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib
      if {![file exists $lib]} {
        set lib $lib.gz
      }
      read_liberty -corner $corner $lib
    }
  }
  # The SRAM has a typical view only: both corners read it.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
}

# cells the flow must not use
# DFFHQx4 has no scan twin, lockup latches are placed by the scan script
# alone, and the fractional drives are barred for pin access. Scan flops
# and clock gates stay free, so that repair can size them up.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DLL* DHL*}

# site and layers
set site asap7sc7p5t
set signal_layers M2-M7
