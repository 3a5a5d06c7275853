name,figure,value
irb_chip,bench_cycles_per_sample,1.9999
irb_chip,bench_mbist_end_ns,243682
irb_chip,bench_mbist_start_ns,103682
irb_chip,bench_stream_end_ns,1.1089e+06
irb_chip,bench_stream_start_ns,52920
irb_chip,cell_area_um2,792379
irb_chip,core_area_um2,2.84199e+06
irb_chip,die_area_um2,5.81774e+06
irb_chip,excepted_endpoints,21487
irb_chip,exceptions,30
irb_chip,hold_slack_ns,0.00595
irb_chip,max_delays_ns,8.51
irb_chip,period_ns,8.51
irb_chip,power_mw,45.7417
irb_chip,setup_slack_ns,0.043406
irb_chip,synth_cells,47696
irb_chip,timed_endpoints,81281
irb_chip,wire_length_um,4.91669e+06
