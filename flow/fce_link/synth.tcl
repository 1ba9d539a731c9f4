# synthesis
set synth_period 813.8
set synth_blackboxes {}
