run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
wre_tile_r01_first_place,2026-12-22,wre_tile,place,82.5,0,-6.5,,,2299,12700,first full-size run; flow buffers scan_en itself; swap lost the rf path groups
wre_tile_r02_guides,2026-12-22,wre_tile,place,74.2,0,-5.8,,,2302,12747,lanes and register file guided during global placement
wre_tile_r03_power_grid,2026-12-22,wre_tile,place,76.1,0,-6.0,,,2302,12747,M5 straps at 1.8 um and M6 at 2.7 um; estimated drop 34 to 7.9 mV
wre_tile_r04_placed,2026-12-22,wre_tile,place,52.4,0,-6.9,,,2303,12749,die aspect 1.3; current placed tile
