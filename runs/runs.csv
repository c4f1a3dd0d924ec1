run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
001_first_synthesis,synthesis,,,,,,6914,53839,
002_scan_enable_budget enable at 1 ns,detailed placement,-99.9,-310927.5,,,,,,
002_scan_enable_budget enable at ten cycles,detailed placement,45.7,0.0,,,,7907,52120,
003_floorplan_grid,pins,,,,,,,,
004_channel_taps,taps,,,,,,,,
005_placement wrappers kept in synthesis,detailed placement,101.4,0.0,,,,7748,51439,8230c2e
005_placement,detailed placement,49.9,0.0,,,,7866,51649,8230c2e
006_clock_tree macro buffer on the tap,post-tree repair,13.5,0.0,9.2,,,,,
006_clock_tree two-buffer macro branches,post-tree repair,18.4,0.0,14.6,,,8714,60938,
007_routing global route,global route,2.9,0.0,14.6,0,,8761,61557,
007_routing detailed route,detailed route,19.1,0.0,-1.9,0,0,8761,61557,
007_routing hold repair on extracted wires,final,27.0,0.0,4.4,0,0,8765,61615,
009_eco extracted 5_3 database,hold repair,27.0,,4.4,0,,,,
010_second_signoff,sign-off,27.0,0.0,4.4,0,0,8765,61615,
011_clean_signoff placement,detailed placement,66.3,0.0,,,,7854,53095,db03469
011_clean_signoff global route,global route,3.9,0.0,15.0,0,,,,db03469
011_clean_signoff,sign-off,34.0,0.0,7.2,0,0,8648,61626,db03469
012_output_buffer_eco first attempt,sign-off,34.4,0.0,8.2,0,0,8648,61629,c47f1b1
012_output_buffer_eco second attempt,sign-off,34.4,0.0,8.2,0,0,8649,61632,d56ea9d
013_clean_signoff,detailed route (hold reroute stopped on DRT-1231),29.4,,7.7,0,,,,66030dd
014_hold_reroute,detailed route (hold reroute stopped by hand after DRT-1231),30.1,,7.9,0,,,,9e8df64
015_clean_signoff,sign-off,33.2,0.0,9.8,0,0,8619,61107,342f227
016_kit_update_eco,sign-off (updated kit),17.9,0.0,9.5,0,0,8620,61113,342f227
018_two_database_trial,sign-off (failed: electrical and record),63.6,0.0,9.7,0,0,8616,61051,095634b
019_release_attempt,sign-off (failed: electrical),64.4,0.0,9.0,0,0,8618,61064,c204529
020_release_name_clash,sign-off (failed: netlist names),62.6,0.0,9.3,0,0,8619,61084,23dd10c
021_release,sign-off (release 1.1),62.6,0.0,9.3,0,0,8619,61084,8a1c69f
021_release eco,sign-off (updated kit; release 1.1),50.2,0.0,9.9,0,0,8620,61099,8a1c69f
022_release,sign-off (release 1.2),48.4,0.0,9.2,0,0,8613,61143,bac2745
022_release eco,sign-off (updated kit; release 1.2),39.5,0.0,9.3,0,0,8615,61157,bac2745
