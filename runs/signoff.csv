name,figure,value
ambleside_fec,bench_codeword_cycles,12288
ambleside_fec,bench_latency_cycles,12160
ambleside_fec,cell_area_um2,960355
ambleside_fec,core_area_um2,2.6278e+06
ambleside_fec,decoded_mbps,5
ambleside_fec,die_area_um2,2.69997e+06
ambleside_fec,excepted_endpoints,3490
ambleside_fec,exceptions,7
ambleside_fec,hold_slack_ns,0.108826
ambleside_fec,max_delays_ns,4
ambleside_fec,period_ns,8.333
ambleside_fec,power_mw,30.5361
ambleside_fec,setup_slack_ns,0.520356
ambleside_fec,synth_cells,37707
ambleside_fec,timed_endpoints,30100
ambleside_fec,wire_length_um,3.50097e+06
ambleside_fec_140,bench_codeword_cycles,12288
ambleside_fec_140,bench_latency_cycles,12160
ambleside_fec_140,cell_area_um2,975559
ambleside_fec_140,core_area_um2,2.6278e+06
ambleside_fec_140,decoded_mbps,5.83403
ambleside_fec_140,die_area_um2,2.69997e+06
ambleside_fec_140,excepted_endpoints,3490
ambleside_fec_140,exceptions,7
ambleside_fec_140,hold_slack_ns,0.104727
ambleside_fec_140,max_delays_ns,4
ambleside_fec_140,period_ns,7.142
ambleside_fec_140,power_mw,35.9201
ambleside_fec_140,setup_slack_ns,0.234948
ambleside_fec_140,synth_cells,36658
ambleside_fec_140,timed_endpoints,30100
ambleside_fec_140,wire_length_um,3.58337e+06
ambleside_fec_140_eco,bench_codeword_cycles,12288
ambleside_fec_140_eco,bench_latency_cycles,12160
ambleside_fec_140_eco,cell_area_um2,975559
ambleside_fec_140_eco,core_area_um2,2.6278e+06
ambleside_fec_140_eco,decoded_mbps,5.83403
ambleside_fec_140_eco,die_area_um2,2.69997e+06
ambleside_fec_140_eco,excepted_endpoints,3490
ambleside_fec_140_eco,exceptions,6
ambleside_fec_140_eco,hold_slack_ns,0.102195
ambleside_fec_140_eco,max_delays_ns,4
ambleside_fec_140_eco,period_ns,7.142
ambleside_fec_140_eco,power_mw,35.2126
ambleside_fec_140_eco,setup_slack_ns,0.33643
ambleside_fec_140_eco,synth_cells,36658
ambleside_fec_140_eco,timed_endpoints,30092
ambleside_fec_140_eco,wire_length_um,3.59088e+06
ambleside_fec_eco,bench_codeword_cycles,12288
ambleside_fec_eco,bench_latency_cycles,12160
ambleside_fec_eco,cell_area_um2,960355
ambleside_fec_eco,core_area_um2,2.6278e+06
ambleside_fec_eco,decoded_mbps,5
ambleside_fec_eco,die_area_um2,2.69997e+06
ambleside_fec_eco,excepted_endpoints,3490
ambleside_fec_eco,exceptions,6
ambleside_fec_eco,hold_slack_ns,0.115706
ambleside_fec_eco,max_delays_ns,4
ambleside_fec_eco,period_ns,8.333
ambleside_fec_eco,power_mw,29.7934
ambleside_fec_eco,setup_slack_ns,0.33562
ambleside_fec_eco,synth_cells,37707
ambleside_fec_eco,timed_endpoints,30092
ambleside_fec_eco,wire_length_um,3.50605e+06
