run,stage,lanes,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
synthesis_lanes2,synthesis,2,74604,33141.6,-16,,,,,synthesis_lanes.rst
synthesis_lanes1,synthesis,1,67023,32160.5,-14,,,,,synthesis_lanes.rst
