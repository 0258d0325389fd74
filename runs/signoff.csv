name,figure,value
niihau_cdr,bench_idle_end_ns,148916
niihau_cdr,bench_idle_start_ns,128922
niihau_cdr,bench_lost_bits,0
niihau_cdr,bench_peak_end_ns,111218
niihau_cdr,bench_peak_start_ns,30324.2
niihau_cdr,bench_throughput_pct,100
niihau_cdr,cell_area_um2,943112
niihau_cdr,core_area_um2,2.04107e+06
niihau_cdr,die_area_um2,4.4521e+06
niihau_cdr,excepted_endpoints,1886
niihau_cdr,exceptions,46
niihau_cdr,hold_slack_ns,0.051564
niihau_cdr,max_delays_ns,7
niihau_cdr,period_ns,7.2727
niihau_cdr,power_mw,85.0118
niihau_cdr,setup_slack_ns,0.19251
niihau_cdr,synth_cells,44529
niihau_cdr,timed_endpoints,68609
niihau_cdr,wire_length_um,3.17454e+06
niihau_cdr_eco,bench_idle_end_ns,148916
niihau_cdr_eco,bench_idle_start_ns,128922
niihau_cdr_eco,bench_lost_bits,0
niihau_cdr_eco,bench_peak_end_ns,111218
niihau_cdr_eco,bench_peak_start_ns,30324.2
niihau_cdr_eco,bench_throughput_pct,100
niihau_cdr_eco,cell_area_um2,936773
niihau_cdr_eco,core_area_um2,2.04107e+06
niihau_cdr_eco,die_area_um2,4.4521e+06
niihau_cdr_eco,excepted_endpoints,1922
niihau_cdr_eco,exceptions,46
niihau_cdr_eco,hold_slack_ns,0.043882
niihau_cdr_eco,max_delays_ns,7
niihau_cdr_eco,period_ns,7.2727
niihau_cdr_eco,power_mw,108.49
niihau_cdr_eco,setup_slack_ns,0.034492
niihau_cdr_eco,synth_cells,44649
niihau_cdr_eco,timed_endpoints,68763
niihau_cdr_eco,wire_length_um,3.23645e+06
niihau_cdr_pad_stub,bench_idle_end_ns,148916
niihau_cdr_pad_stub,bench_idle_start_ns,128922
niihau_cdr_pad_stub,bench_lost_bits,0
niihau_cdr_pad_stub,bench_peak_end_ns,111218
niihau_cdr_pad_stub,bench_peak_start_ns,30324.2
niihau_cdr_pad_stub,bench_throughput_pct,100
niihau_cdr_pad_stub,cell_area_um2,936773
niihau_cdr_pad_stub,core_area_um2,2.04107e+06
niihau_cdr_pad_stub,die_area_um2,4.4521e+06
niihau_cdr_pad_stub,excepted_endpoints,1922
niihau_cdr_pad_stub,exceptions,46
niihau_cdr_pad_stub,hold_slack_ns,0.043878
niihau_cdr_pad_stub,max_delays_ns,7
niihau_cdr_pad_stub,period_ns,7.2727
niihau_cdr_pad_stub,power_mw,108.49
niihau_cdr_pad_stub,setup_slack_ns,0.034476
niihau_cdr_pad_stub,synth_cells,44649
niihau_cdr_pad_stub,timed_endpoints,68763
niihau_cdr_pad_stub,wire_length_um,3.23645e+06
