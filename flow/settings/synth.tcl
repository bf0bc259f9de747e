# Synthesis
set synth_delay_ps 1176.4
set synth_load_ff 3.9
