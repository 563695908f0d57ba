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
bank-18,l2c_bank,3_place,f95d15d,uncommitted,-39.5,-1672.8,1.4,161.2,,,5236.7,48.8,31204,3080,bank_feedthrough.rst
bank-19,l2c_bank,3_place,f95d15d,uncommitted,-43.5,-98.1,4.4,165.2,0,,5293.4,49.1,31243,3123,bank_feedthrough.rst
bank-20,l2c_bank,3_place,f95d15d,uncommitted,-1.8,-2.3,2.9,149.4,0,,5284.1,49.1,31241,3139,bank_feedthrough.rst
bank-21,l2c_bank,3_place,f95d15d,uncommitted,-4.4,-4.9,2.3,162.2,0,,5285.2,49.1,31202,3008,bank_feedthrough.rst
bank-22,l2c_bank,3_place,f95d15d,uncommitted,-19.6,-59.4,1.0,163.8,0,,5253.6,48.9,30893,3231,bank_feedthrough.rst
bank-23,l2c_bank,3_place,f95d15d,uncommitted,-10.1,-20.2,2.8,154.2,0,,5282.0,49.1,31252,3201,bank_feedthrough.rst
bank-24,l2c_bank,3_place,f95d15d,uncommitted,-26.2,-131.1,3.1,156.7,0,,5290.5,49.1,31239,3253,bank_feedthrough.rst
bank-h2-1,l2c_bank,5_1_grt,f95d15d,uncommitted,-181.8,-11813.7,3.9,112.4,0,,6409.7,54.6,43192,12746,bank_clock_tree.rst
bank-h2-2,l2c_bank,4_cts,f95d15d,uncommitted,-92.9,-8369.9,17.8,92.4,,,5704.9,51.1,34577,4294,bank_clock_tree.rst
bank-h2-3,l2c_bank,5_1_grt,f95d15d,uncommitted,-92.5,-9570.4,11.9,114.9,0,,5735.8,51.3,34899,4617,bank_clock_tree.rst
bank-h2-4,l2c_bank,4_cts,f95d15d,uncommitted,-54.2,-6883.1,16.9,134.0,,,5792.7,51.6,35045,4300,bank_clock_tree.rst
bank-h2-5,l2c_bank,5_1_grt,f95d15d,uncommitted,-56.6,-8554.3,20.0,139.4,1,,5880.9,52.0,35817,5120,bank_clock_tree.rst
bank-h2-6,l2c_bank,5_1_grt,f95d15d,uncommitted,-55.4,-9055.3,20.0,132.9,0,,5857.1,51.9,35606,4792,bank_clock_tree.rst
bank-h2-7,l2c_bank,5_1_grt,f95d15d,uncommitted,-57.7,-9301.5,20.0,132.4,0,,5861.4,51.9,35698,4997,bank_clock_tree.rst
bank-h2-8,l2c_bank,5_1_grt,f95d15d,uncommitted,-60.3,-8573.9,20.0,127.0,0,,5848.4,51.8,35488,4746,bank_clock_tree.rst
bank-h2-9,l2c_bank,5_1_grt,f95d15d,uncommitted,-60.6,-9348.4,10.6,99.0,0,,5903.6,52.1,36209,5439,bank_clock_tree.rst
bank-h2-10,l2c_bank,5_1_grt,f95d15d,uncommitted,-65.6,-9175.2,12.6,129.6,0,,5880.1,52.0,35926,5094,bank_clock_tree.rst
top-18,l2c_port,5_1_grt,f95d15d,uncommitted,-1098.3,-12055.9,3.1,,4648,,7772.3,,59004,,top_feedthrough_floorplan.rst
top-19,l2c_port,5_1_grt,f95d15d,uncommitted,-270.6,-1631.6,8.1,,41,,6892.1,,48582,,top_feedthrough_floorplan.rst
top-20,l2c_port,5_1_grt,f95d15d,uncommitted,-165.2,-661.1,10.0,,85,,7007.5,,48641,,top_feedthrough_floorplan.rst
top-21,l2c_port,5_1_grt,f95d15d,uncommitted,-247.6,-1763.2,1.5,,2,,6961.9,,49063,,top_feedthrough_floorplan.rst
top-22,l2c_port,5_1_grt,f95d15d,uncommitted,-171.0,-1822.7,1.3,,2,,7071.9,,50444,,top_feedthrough_floorplan.rst
bank-25,l2c_bank,6_final,f95d15d,uncommitted,-28.5,-555.0,9.0,,0,0,5918.2,51.6,36031,5301,bank_routed_feedthrough.rst
bank-26,l2c_bank,6_final,f95d15d,uncommitted,-29.6,-241.5,13.2,,0,0,6057.9,52.3,35683,5126,bank_routed_feedthrough.rst
bank-27,l2c_bank,6_final,f95d15d,36eef8c,-5.4,-18.6,8.0,147.0,0,0,6087.6,52.5,35876,5368,bank_routed_feedthrough.rst
top-25,l2c_port,6_final,f95d15d,uncommitted,-90.8,-486.8,1.7,,2,0,6916.1,,48519,,top_closure.rst
top-26,l2c_port,6_final,f95d15d,uncommitted,-47.6,-196.1,7.2,,1,0,6869.5,,48107,,top_closure.rst
top-27,l2c_port,6_final,f95d15d,uncommitted,-44.8,-205.8,5.4,,0,0,6675.2,,46395,,top_closure.rst
bank-28,l2c_bank,6_final,f95d15d,9f5d436,-26.1,-160.7,9.3,148.5,0,0,6099.0,52.6,36030,5524,bank_routed_feedthrough.rst
bank-28-eco,l2c_bank,6_final,f95d15d,9f5d436,0.0,0.0,8.9,147.2,0,0,6133.1,52.7,36361,5727,bank_routed_feedthrough.rst
top-28,l2c_port,6_final,f95d15d,3a6d3fd,-68.4,-359.8,4.3,,2,0,6673.0,,46819,,top_closure.rst
top-29,l2c_port,5_1_grt,f95d15d,uncommitted,-41.2,-92.0,3.5,,51,,6928.7,,48163,,top_closure.rst
top-30,l2c_port,6_final,f95d15d,934a890,-41.2,-92.0,3.5,,51,0,6928.7,,48163,,top_closure.rst
bank-29,l2c_bank,6_final,f95d15d,49d0f90,0.0,0.0,12.9,200.2,0,0,6042.4,,35545,5101,bank_pins_and_drop.rst
bank-30,l2c_bank,5_route,f95d15d,uncommitted,,,,,0,2,,,,,bank_pins_and_drop.rst
bank-31,l2c_bank,6_final,f95d15d,49d0f90,0.0,0.0,10.4,154.9,0,0,6088.5,53,35955,5384,bank_pins_and_drop.rst
bank-32,l2c_bank,6_final,f95d15d,uncommitted,-25.0,-426.6,10.8,119.6,0,0,6160.4,,36827,5481,bank_pins_and_drop.rst
bank-33,l2c_bank,5_route,f95d15d,uncommitted,-20.8,-244.9,10.6,179.1,0,0,6025.1,,35232,5128,bank_pins_and_drop.rst
bank-34,l2c_bank,6_final,f95d15d,45c4af5,0.0,0.0,7.9,152.0,0,0,6088.0,53,35944,5384,bank_pins_and_drop.rst
bank-35,l2c_bank,6_final,f95d15d,6085990,0.0,0.0,7.3,153.1,0,0,6088.1,53,35944,5384,bank_pins_and_drop.rst
top-31,l2c_port,5_route,f95d15d,uncommitted,-28.9,-28.9,10.1,,591,12,6704.6,,46837,,top_closure.rst
top-32,l2c_port,5_2_route,f95d15d,uncommitted,0.0,0.0,10.0,,0,,6678.0,,46630,,top_closure.rst
top-33,l2c_port,5_2_route,f95d15d,uncommitted,-30.0,-36.6,6.8,,0,19,6678.0,,46630,,top_closure.rst
top-34,l2c_port,5_route,f95d15d,uncommitted,-23.7,-40.6,9.2,,0,6,6720.5,,45868,,top_closure.rst
top-35,l2c_port,6_final,f95d15d,uncommitted,-13.0,-52.6,4.1,,0,2,6543.5,,44376,,top_closure.rst
top-36,l2c_port,6_final,f95d15d,uncommitted,-10.1,-12.9,6.5,,0,0,6682.0,,45963,,top_closure.rst
top-37,l2c_port,6_final,f95d15d,3526461,-4.7,-4.8,9.2,,0,0,6615.0,,45519,,top_closure.rst
top-38,l2c_port,5_route,f95d15d,uncommitted,-36.3,-112.7,9.2,,0,7,6823.9,,47820,,top_closure.rst
bank-36,l2c_bank,6_0_eco,f95d15d,uncommitted,-3.96,-10.68,0.69,,0,0,,,35944,,bank_pins_and_drop.rst
respin-bank-35,l2c_bank,6_final,f95d15d,1f1a8fb,0.0,0.0,7.4,100.2,0,0,6088.1,53,35944,5384,respin_bank.rst
bank-39,l2c_bank,6_final,f95d15d,bc78610,9.8,0.0,8.3,153.8,,0,6056.4,53,35362,5124,bank_pins_and_drop.rst
respin-bank-39,l2c_bank,6_final,f95d15d,f30983b,0.0,0.0,8.4,88.6,0,0,6056.4,53,35362,5124,respin_bank.rst
top-40,l2c_port,4_cts,f95d15d,uncommitted,-48.0,-424.7,6.7,,,,6827.1,,46932,,top_closure.rst
top-39,l2c_port,6_final,f95d15d,108780b,9.1,0.0,2.9,,,0,,,47725,,top_closure.rst
top-42,l2c_port,5_route,f95d15d,uncommitted,-303.0,-466.0,-3.4,,,4,6552.8,,44815,,top_closure.rst
top-41,l2c_port,6_final,f95d15d,79645de,25.5,0.0,8.0,,,0,6653.1,,47000,,top_closure.rst
top-43,l2c_port,5_1_grt,f95d15d,bbbc590,-155.8,-216.5,-2.5,,92,,6126.5,,40473,,top_closure.rst
bank-44,l2c_bank,6_final,f95d15d,fae447b,9.8,0.0,8.3,153.8,,0,6056.4,53,35362,5124,release.rst
respin-bank-44,l2c_bank,6_final,f95d15d,fae447b,0.0,0.0,8.4,88.6,0,0,6056.4,53,35362,5124,release.rst
top-44,l2c_port,6_final,f95d15d,fae447b,25.5,0.0,8.0,,,0,6653.1,,47000,,release.rst
bank-45,l2c_bank,6_final,f95d15d,d3e423b,9.8,0.0,8.3,153.8,,0,6056.4,53,35362,5124,release.rst
respin-bank-45,l2c_bank,6_final,f95d15d,d3e423b,0.0,0.0,8.4,88.6,0,0,6056.4,53,35362,5124,release.rst
top-45,l2c_port,6_final,7889a79,d3e423b,5.6,0.0,8.1,,,0,6651.2,,46896,,release.rst
respin-top-45,l2c_port,6_final,7889a79,d3e423b,5.6,0.0,8.1,,0,0,6651.2,,46896,,release.rst
respin-bank-46,l2c_bank,6_final,f95d15d,9ee8c94,0.0,0.0,8.4,88.6,0,0,6056.4,53,35362,5124,release.rst
respin-top-46,l2c_port,6_final,7889a79,9ee8c94,5.6,0.0,8.1,,0,0,6651.2,,46896,,release.rst
bank-47,l2c_bank,6_final,,dd1aaf4,-3.0,,,,,,,,,,repair_layout.rst
bank-48,l2c_bank,6_final,dd1aaf4,13a262c,2.2,0.0,14.8,114.8,,0,6234.2,,,,repair_layout.rst
bank-49,l2c_bank,6_final,dd1aaf4,2c2b4ce,8.8,0.0,,185.7,,0,,,,,repair_layout.rst
top-48,l2c_port,6_final,dd1aaf4,2c2b4ce,18.5,0.0,8.0,,,0,,,,,repair_layout.rst
bank-50,l2c_bank,6_final,dd1aaf4,f2f906f,8.3,0.0,14.8,185.7,,0,6233.7,,37352,6260,release.rst
respin-bank-50,l2c_bank,6_final,dd1aaf4,d62a365,8.1,0.0,14.8,72.5,,0,6233.7,,37352,6260,release.rst
top-50,l2c_port,6_final,dd1aaf4,f2f906f,20.2,0.0,5.1,,,0,6624.5,,47232,,release.rst
respin-top-50,l2c_port,6_final,dd1aaf4,d62a365,-23.3,-93.1,-15.6,,,0,6624.5,,,,release.rst
bank-51,l2c_bank,6_final,dd1aaf4,dc436a6,8.3,0.0,14.8,185.7,,0,6233.7,53.7,37352,6260,release.rst
respin-bank-51,l2c_bank,6_final,dd1aaf4,dc436a6,8.1,0.0,14.8,88.1,,0,6233.7,53.7,37352,6260,release.rst
top-51,l2c_port,6_final,dd1aaf4,dc436a6,19.2,0.0,3.8,,,0,6621.6,83.2,47199,,release.rst
respin-top-51,l2c_port,6_final,dd1aaf4,dc436a6,3.6,0.0,0.2,,,0,6621.6,83.2,47199,,release.rst
