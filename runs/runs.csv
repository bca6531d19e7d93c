run,level,stage,rotation_multipliers,cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,slvt_pct,record
001,urc_part,placement,2,93621,47.5,-204.3,-171843,,,,13458,7.9,001_part_placement.rst
002,urc_part,global placement (stopped),2,,,,,,,,,,001_part_placement.rst
003,urc_part,placement,2,88408,46.5,-2.7,-16.3,,,,13064,1.8,001_part_placement.rst
