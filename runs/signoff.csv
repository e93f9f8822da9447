name,figure,value
sibuyan_tlb,bench_hit_latency_cycles,6
sibuyan_tlb,bench_issue_pct,100
sibuyan_tlb,bench_sweep_cycles,512
sibuyan_tlb,cell_area_um2,5584.96
sibuyan_tlb,core_area_um2,118938
sibuyan_tlb,die_area_um2,119685
sibuyan_tlb,excepted_endpoints,424
sibuyan_tlb,exceptions,8
sibuyan_tlb,hold_slack_ns,0.006555
sibuyan_tlb,max_delays_ns,0.952
sibuyan_tlb,period_ns,0.952
sibuyan_tlb,power_mw,120.13
sibuyan_tlb,setup_slack_ns,0.009411
sibuyan_tlb,synth_cells,28695
sibuyan_tlb,timed_endpoints,30040
sibuyan_tlb,wire_length_um,571690
tlb_bank,bench_hit_latency_cycles,6
tlb_bank,bench_issue_pct,100
tlb_bank,bench_sweep_cycles,512
tlb_bank,cell_area_um2,3571.95
tlb_bank,core_area_um2,19720.3
tlb_bank,die_area_um2,20031.2
tlb_bank,excepted_endpoints,0
tlb_bank,exceptions,2
tlb_bank,hold_slack_ns,0.006038
tlb_bank,period_ns,0.952
tlb_bank,power_mw,24.6708
tlb_bank,setup_slack_ns,0.00444
tlb_bank,synth_cells,22940
tlb_bank,timed_endpoints,16396
tlb_bank,wire_length_um,272495
