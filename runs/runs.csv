run,commit,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
floorplan_reset_endpoints,7cffce8,floorplan (stopped),,,,,,
placement_first,7cffce8,place,-387.8,-193285.9,9.6,4882 gcell edges over adjusted capacity,not routed,24775
placement_setup_repair_trial,7cffce8,place,-134.5,-6065.4,20.4,4783 gcell edges over adjusted capacity,not routed,24923
placement_setup_repair,1127eb2,place,-178.9,-11210.9,19.9,4119 gcell edges over adjusted capacity,not routed,24883
early_signoff_placed,1127eb2,early sign-off on the placed DEF (partial: taps and constraints passed),,,,,,
placement_clean,5a27fab,place,-109.2,-5884.1,9.1,4825 gcell edges over adjusted capacity,not routed,26684
