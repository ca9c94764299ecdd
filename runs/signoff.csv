name,figure,value
ambleside_fec,bench_codeword_cycles,12288
ambleside_fec,bench_latency_cycles,12160
ambleside_fec,cell_area_um2,733007
ambleside_fec,core_area_um2,2.6278e+06
ambleside_fec,decoded_mbps,5
ambleside_fec,die_area_um2,2.69997e+06
ambleside_fec,excepted_endpoints,3488
ambleside_fec,exceptions,6
ambleside_fec,hold_slack_ns,0.090837
ambleside_fec,max_delays_ns,4
ambleside_fec,period_ns,8.333
ambleside_fec,power_mw,28.6464
ambleside_fec,setup_slack_ns,0.418226
ambleside_fec,synth_cells,38154
ambleside_fec,timed_endpoints,30086
ambleside_fec,wire_length_um,3.48311e+06
