# synthesis: the partitions are hardened apart
set synth_period 813.8
set synth_blackboxes {fce_link}
