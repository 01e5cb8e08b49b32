source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set flop [$block findInst {start_sync.q$_DFF_PP1_}]
set clock_pin [$flop findITerm CLK]

# FAULT
switch $::env(SCAN_FAULT) {
  none {}
  falling-edge {
    set inverted [odb::dbNet_create $block fault_clock]
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] fault_inverter]
    [$inverter findITerm A] connect [$clock_pin getNet]
    [$inverter findITerm Y] connect $inverted
    $clock_pin disconnect
    $clock_pin connect $inverted
  }
  other-clock {
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm rst_n] getNet]
  }
  second-stage {
    [$flop findITerm D] disconnect
  }
  scan-out-driven {
    set port [$block findBTerm {scan_out[3]}]
    $port disconnect
    $port connect [[$flop findITerm Q] getNet]
  }
  scan-enable {
    [$flop findITerm SCE] disconnect
  }
  no-chain-file {
    unset ::env(SCAN_CHAINS_OUT)
  }
  default {
    error "unknown fault $::env(SCAN_FAULT)"
  }
}

source flow/scan_stitch.tcl
