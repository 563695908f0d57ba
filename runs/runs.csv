run,design,stage_reached,rtl_commit,flow_commit,wns_ps,tns_ps,hold_ps,t3_slack_ps,grt_overflow_tracks,drc,cell_area_um2,utilization_pct,cells,buffers,record
bank-01,l2c_bank,3_place,c7ebb15,c9b52f5,0.9,0.0,,,,,5721.1,60.0,34661,1820,bank_first_placement.rst
bank-02,l2c_bank,3_place,3b7cfc8,d835e76,-38.1,-195.8,2.6,63.0,,,5699.9,59.8,33957,2015,bank_t3_margin.rst
bank-03,l2c_bank,3_place,3b7cfc8,a30eb64,-23.6,-100.3,1.3,150.7,,,5696.0,59.7,33641,1887,bank_t3_margin.rst
bank-04,l2c_bank,3_place,3b7cfc8,fd982c6,53.5,0.0,1.2,199.1,,,5638.6,59.4,33502,1826,bank_place_repair.rst
bank-05,l2c_bank,3_place,3b7cfc8,fd982c6,57.6,0.0,1.3,223.4,,,5625.9,59.3,33393,1802,bank_place_repair.rst
bank-06,l2c_bank,3_place,0b93ff2,998326c,78.4,0.0,0.5,210.3,408,,5521.9,58.7,32422,2001,bank_place_repair.rst
bank-07,l2c_bank,3_place,0b93ff2,80983d1,52.5,0.0,3.8,205.7,11044,,5555.7,58.9,33062,2101,bank_south_channel.rst
bank-08,l2c_bank,3_place,0b93ff2,3e10ac4,48.0,0.0,0.1,204.6,627,,5587.5,59.1,32723,1916,bank_dont_use.rst
bank-09,l2c_bank,3_place,8815230,7c1d5d7,46.2,0.0,1.4,204.3,405,,5006.8,55.8,29037,1474,bank_twelve_entries.rst
bank-10,l2c_bank,3_place,2cb391b,de3a453,53.4,0.0,1.4,210.5,290,,5060.5,53.5,30116,1500,bank_taller_outline.rst
bank-11,l2c_bank,3_place,2cb391b,894d5d7,62.9,0.0,1.4,226.1,668,,5116.5,53.8,30539,1674,bank_taller_outline.rst
bank-12,l2c_bank,3_place,2cb391b,1d0b79b,50.6,0.0,1.2,210.7,347,,5054.6,53.5,30006,1408,bank_taller_outline.rst
top-01,l2c_port,3_place,dfe63c3,e56612b,-1683.9,-393754.7,,,,,,,,,top_placement.rst
top-02,l2c_port,3_6_place_repair_timing,823fa85,e6c9650,43.2,0.0,0.2,,,,5038.5,83.8,28636,1644,top_placement.rst
top-03,l2c_port,3_place,823fa85,6b3f3ea,-123.5,-1263.0,-7.0,,,,5872.3,84.8,34483,8347,top_placement.rst
bank-13,l2c_bank,3_place,2dfce27,e91fe1c,50.2,0.0,3.9,205.4,594,,5063.1,53.5,29598,1512,bank_forward_onehot.rst
top-04,l2c_port,3_place,823fa85,893eb82,-18.6,-60.1,-6.9,,5496,,5628.3,84.6,32725,6901,top_placement.rst
top-05,l2c_port,3_place,9b4b610,d319d61,37.0,0.0,-7.0,,5064,,5646.6,84.6,32913,6918,top_placement.rst
top-06,l2c_port,3_place,9b4b610,df764bb,33.0,0.0,-7.0,,,,5640.9,84.6,32859,6871,top_placement.rst
bank-14,l2c_bank,6_final,2dfce27,5b78e97,0.0,0.0,-7.2,92.4,0,0,6176.7,59.6,41769,11856,bank_routed.rst
bank-15,l2c_bank,6_final,2dfce27,5b4112a,0.0,0.0,9.9,150.1,0,0,6324.6,60.4,43274,13436,bank_routed.rst
top-07,l2c_port,3_place,9b4b610,cdf3eac,31.4,0.0,-7.0,,4808,,5673.4,84.6,33182,7123,top_placement.rst
top-08,l2c_port,3_place,9b4b610,e1e1d68,-42.2,-264.4,-7.0,,4566,,5726.4,84.7,33417,7277,top_placement.rst
bank-16,l2c_bank,6_final,2dfce27,f14a021,0.0,0.0,14.3,170.1,0,0,6270.0,60.1,42691,13044,bank_routed.rst
bank-17,l2c_bank,6_final,2dfce27,47b7f37,0.0,0.0,8.0,174.1,0,0,6222.0,59.8,42332,12515,bank_routed.rst
top-09,l2c_port,3_place,9b4b610,b6543aa,-350.0,-17013.1,-7.0,,,,5074.4,,27681,,top_scan_spares.rst
top-10,l2c_port,3_place,9b4b610,b6543aa,-316.7,-20396.0,-7.0,,,,5268.5,,29151,,top_scan_spares.rst
top-11,l2c_port,3_place,9b4b610,b6543aa,-317.6,-17744.6,-7.0,,,,5272.7,,29213,,top_scan_spares.rst
top-12,l2c_port,3_place,77e1e79,b6543aa,-264.9,-32013.2,-7.0,,,,5023.9,,27314,,top_scan_spares.rst
top-13,l2c_port,3_place,77e1e79,b6543aa,-332.3,-45908.0,-7.0,,,,5283.4,,29214,,top_scan_spares.rst
top-14,l2c_port,3_place,uncommitted,3e49454,-14.4,-26.3,-9.1,,,,5490.4,,31688,,top_scan_spares.rst
top-15,l2c_port,4_cts,uncommitted,ece6593,-92.9,-1142.6,-9.2,,,,8532.3,,64335,,top_clock_tree.rst
top-16,l2c_port,6_final,9d12d99,3ffddc0,-522.2,-17210.0,-23.5,,431,14104,8750.3,,64740,,top_routed.rst
top-17,l2c_port,5_2_route,9d12d99,4ae374c,-107.8,-619.2,-34.5,,1565,,9214.9,,71084,,top_routed.rst
