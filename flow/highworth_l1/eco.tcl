# ECO SETTINGS
# Read by the ECO stage alone, which runs for a level that has this file.
# On the routed database, hold buffers that the extracted timing no longer
# needs are taken out where every scene keeps this hold slack (ps); the
# repairs on extracted wires then run this many rounds.
set ECO_HOLD_TRIM_MARGIN 25.0
set ECO_REPAIR_ROUNDS 4
