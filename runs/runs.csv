run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,date,commit
nc_tile_signoff_1,tile,signoff,20.1,0.0,10.0,0,0,2408.2,2026-12-21,8be7f7d-dirty
nc_tile_signoff_2,tile,signoff,31.1,0.0,10.8,0,0,2429.6,2026-12-21,8be7f7d-dirty
nc_tile_signoff_3,tile,signoff,20.3,0.0,10.7,0,0,2421.9,2026-12-21,6822151-dirty
