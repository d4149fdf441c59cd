name,figure,value
sector_agent,bench_bank_accept_rate,0.909
sector_agent,bench_d2h_gbps,3.9
sector_agent,bench_h2d_gbps,3.1
sector_agent,bench_link_beat_rate,1
sector_agent,bench_snoop_data_cycles,3
sector_agent,bench_snoop_rsp_cycles,5
sector_agent,cell_area_um2,19902.7
sector_agent,core_area_um2,43941.9
sector_agent,die_area_um2,45886.3
sector_agent,excepted_endpoints,22826
sector_agent,exceptions,17
sector_agent,hold_slack_ns,0.002013
sector_agent,max_delays_ns,16.176
sector_agent,period_ns,1.176
sector_agent,power_mw,115.817
sector_agent,setup_slack_ns,0.044582
sector_agent,synth_cells,103402
sector_agent,timed_endpoints,115032
sector_agent,wire_length_um,1.4722e+06
sector_agent_eco,bench_bank_accept_rate,0.897
sector_agent_eco,bench_d2h_gbps,3.88
sector_agent_eco,bench_full_sector_reads,0
sector_agent_eco,bench_h2d_gbps,2.76
sector_agent_eco,bench_link_beat_rate,1
sector_agent_eco,bench_snoop_data_cycles,3
sector_agent_eco,bench_snoop_full_cycles,10
sector_agent_eco,bench_snoop_rsp_cycles,5
sector_agent_eco,cell_area_um2,20224.6
sector_agent_eco,core_area_um2,43941.9
sector_agent_eco,die_area_um2,45886.3
sector_agent_eco,excepted_endpoints,22826
sector_agent_eco,exceptions,17
sector_agent_eco,hold_slack_ns,0.002036
sector_agent_eco,max_delays_ns,16.176
sector_agent_eco,period_ns,1.176
sector_agent_eco,power_mw,116.563
sector_agent_eco,setup_slack_ns,0.003137
sector_agent_eco,synth_cells,102455
sector_agent_eco,timed_endpoints,115032
sector_agent_eco,wire_length_um,1.62708e+06
