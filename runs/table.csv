run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
place_01,placement,-63.3,-3478,,,,13013,first full-size placement
place_01,global route,-35.6,-622,,0,,13013,first full-size placement
place_02,placement,-52.8,-898,,,,12978,buffers taken off bank outputs
place_02,global route,-33.1,-474,,0,,12978,buffers taken off bank outputs
place_03,placement,-52.9,-894,,,,12978,M8 and M9 straps every 50/9 um
place_03,global route,-34.4,-436,,0,,12978,M8 and M9 straps every 50/9 um
place_04,placement,-51.4,-515,,,,12978,bank readers followed through buffers
place_04,global route,-31.6,-309,,0,,12978,bank readers followed through buffers
