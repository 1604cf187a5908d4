name,figure,value
eaves_dhr,bench_mbist_cycles,10278
eaves_dhr,bench_pixels_per_cycle,0.5
eaves_dhr,bench_tile_cycles,32768
eaves_dhr,cell_area_um2,279570
eaves_dhr,core_area_um2,6.78452e+06
eaves_dhr,die_area_um2,6.85636e+06
eaves_dhr,excepted_endpoints,2400
eaves_dhr,exceptions,28
eaves_dhr,hold_slack_ns,0.082365
eaves_dhr,max_delays_ns,10
eaves_dhr,period_ns,10
eaves_dhr,power_mw,79.1165
eaves_dhr,setup_slack_ns,0.319831
eaves_dhr,synth_cells,13231
eaves_dhr,timed_endpoints,21512
eaves_dhr,wire_length_um,1.50326e+06
eaves_dhr-eco,bench_mbist_cycles,10278
eaves_dhr-eco,bench_pixels_per_cycle,0.5
eaves_dhr-eco,bench_tile_cycles,32768
eaves_dhr-eco,cell_area_um2,279833
eaves_dhr-eco,core_area_um2,6.78452e+06
eaves_dhr-eco,die_area_um2,6.85636e+06
eaves_dhr-eco,excepted_endpoints,2410
eaves_dhr-eco,exceptions,29
eaves_dhr-eco,hold_slack_ns,0.075625
eaves_dhr-eco,max_delays_ns,10
eaves_dhr-eco,period_ns,10
eaves_dhr-eco,power_mw,78.6072
eaves_dhr-eco,setup_slack_ns,0.238842
eaves_dhr-eco,synth_cells,13218
eaves_dhr-eco,timed_endpoints,19643
eaves_dhr-eco,wire_length_um,1.49584e+06
eaves_recon,bench_mbist_cycles,10278
eaves_recon,bench_pixels_per_cycle,0.5
eaves_recon,bench_tile_cycles,32768
eaves_recon,cell_area_um2,400921
eaves_recon,core_area_um2,1.3473e+06
eaves_recon,die_area_um2,1.35465e+06
eaves_recon,excepted_endpoints,0
eaves_recon,exceptions,8
eaves_recon,hold_slack_ns,0.069409
eaves_recon,period_ns,10
eaves_recon,power_mw,15.6888
eaves_recon,setup_slack_ns,0.034295
eaves_recon,synth_cells,21982
eaves_recon,timed_endpoints,25491
eaves_recon,wire_length_um,1.16222e+06
