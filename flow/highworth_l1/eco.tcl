# ECO SETTINGS
# Read by the ECO stage alone, which runs for a level that has this file.
# On the routed database, hold buffers that the extracted timing no longer
# needs are taken out where every scene keeps this hold slack (ps); the
# repairs on extracted wires then run this many rounds.
set ECO_HOLD_TRIM_MARGIN 25.0
set ECO_REPAIR_ROUNDS 6

# The reset synchronisers' test bypass muxes, which synthesis maps with the
# reset pin in a consensus term; the ECO rebuilds them as AO22 so that
# test_mode = 0 blocks the reset pin (reset_bypass.tcl). Synthesis merges each
# synchroniser's copies and keeps one index or the other.
set ECO_RESET_BYPASS_NETS {u_fabric_reset_sync.copy*.select_n u_reset_sync.copy*.select_n}

# Sign-off's extraction gives the via stacks of the bank clock trunk more
# resistance than this stage's, and put u_bank1/clk 16.7 ps later at FF
# (363.6 against 346.9 ps, top run 28). Hold at the bank inputs missed by
# 5.3 ps there, so those captures take 17 ps more than the SDC's 8 ps of hold
# uncertainty. Setup at SS read 4.6 ps worse in sign-off, from bank outputs.
set ECO_CAPTURE_HOLD {u_bank*/clk 25}
set ECO_SETUP_MARGIN 8
# On run 31 sign-off read -2.2 ps at SS on five paths from the bank outputs
# to the response buffer entries, through three BUFx2 of 91 to 143 ps each
# that drive 20 to 25 fF. Sign-off's extraction puts the bank clock pins some
# 15 ps later at SS than this stage's (review row R5-8): the worst of those
# paths read +8.9 ps here and -1.7 ps there on trial run 35. After the
# repairs, such buffers on paths from the banks with less than 25 ps are sized
# up.
set ECO_LATE_BUFFERS {25 60 BUFx4f_ASAP7_75t_SL {BUFx2_* BUFx3_*} u_bank*}

# The same gap reaches the top's own tree: on run 30 the request ports' hold
# at FF read 8.9 ps worse (median of 2,982 input paths) and up to 20.9 ps worse
# in sign-off's extraction than in this stage's, and five request port 1 inputs
# missed by up to 10.2 ps at the u_port1 skid register (timed by OpenSTA with
# each extraction). The data inputs are timed 20 ps earlier for hold. The
# checks at the end of this stage keep the margins in force.
set ECO_INPUT_HOLD {{req0_* req1_* fab_fill_* fab_req_ready} 20}
