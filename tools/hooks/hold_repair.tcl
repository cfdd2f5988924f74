# laypnr pads ends that already meet the hold margin unless told not to; the flow's margin is the guard band
set ::hold_repair_options {-hold_missed_only}
