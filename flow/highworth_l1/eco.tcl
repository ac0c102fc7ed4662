# ECO SETTINGS
# Read by the ECO stage alone, which runs for a level that has this file.
# On the routed database, hold buffers that the extracted timing no longer
# needs are taken out where every scene keeps this hold slack (ps); the
# repairs on extracted wires then run this many rounds.
set ECO_HOLD_TRIM_MARGIN 25.0
set ECO_REPAIR_ROUNDS 4

# The reset synchronisers' test bypass muxes, which synthesis maps with the
# reset pin in a consensus term; the ECO rebuilds them as AO22 so that
# test_mode = 0 blocks the reset pin (reset_bypass.tcl). Synthesis merges each
# synchroniser's copies and keeps one index or the other.
set ECO_RESET_BYPASS_NETS {u_fabric_reset_sync.copy*.select_n u_reset_sync.copy*.select_n}
