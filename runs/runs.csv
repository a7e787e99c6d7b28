run,stage,taps,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,synth,2,,,,,,27585,139326,first synthesis of the complete RTL; area includes the six SRAMs at their Liberty area (8260)
001,synth,1,,,,,,21256,93672,same RTL with TAPS = 1 in a scratch build
001,synth,3,,,,,,33991,186464,same RTL with TAPS = 3 in a scratch build
