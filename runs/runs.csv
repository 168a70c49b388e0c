run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth_speed_flat,0e57dda,synth,-258.1,-439829.4,,,,11208.5,77355,ORFS ABC speed script; flat; LANES 4; SS ideal clocks
synth_map_hier,0e57dda,synth,-184.9,-229085.5,,,,11193.5,79829,ABC map -D 600; kept hierarchy; LANES 4; SS ideal clocks
synth_lanes4,0e57dda,synth,0.0,0.0,,,,11135.6,79397,ABC map -D 600; flat; LANES 4 (chosen); worst slack +21.0 ps
synth_lanes2,0e57dda,synth,0.0,0.0,,,,8015.5,52554,as synth_lanes4 at LANES 2; worst slack +0.4 ps
