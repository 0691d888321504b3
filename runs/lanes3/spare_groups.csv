group,domain,cells,x (um),y (um),spread (um),used,free
spare_ao_00,always-on,10,158.3,187.3,3.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_01,always-on,10,169.2,43.8,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_02,always-on,10,158.3,102.0,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_03,always-on,10,163.2,229.6,3.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_04,always-on,10,200.7,51.0,3.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_05,always-on,10,202.7,67.9,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_06,always-on,10,235.1,46.0,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_07,always-on,10,241.1,46.4,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_08,always-on,10,239.9,76.4,3.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_09,always-on,10,240.4,104.7,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_10,always-on,10,246.2,104.8,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_11,always-on,10,252.3,104.9,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_12,always-on,10,258.5,104.9,2.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_13,always-on,10,240.3,132.7,2.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_14,always-on,10,246.4,132.8,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_15,always-on,10,252.7,132.7,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_16,always-on,10,258.4,132.5,2.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_17,always-on,10,239.5,161.8,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_18,always-on,10,237.7,190.6,2.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_19,always-on,10,235.4,218.2,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_20,always-on,10,297.1,22.6,2.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_21,always-on,10,292.4,46.4,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_22,always-on,10,298.6,46.5,4.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_23,always-on,10,290.1,74.8,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_24,always-on,10,295.9,74.9,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_25,always-on,10,278.2,104.2,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_26,always-on,10,284.7,104.1,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_27,always-on,10,290.4,104.1,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_28,always-on,10,296.3,104.0,2.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_29,always-on,10,277.5,132.6,5.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_30,always-on,10,283.7,132.9,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_31,always-on,10,289.6,132.8,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_32,always-on,10,295.8,132.8,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_33,always-on,10,288.7,160.3,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_34,always-on,10,294.6,160.4,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_35,always-on,10,292.4,193.3,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_36,always-on,10,298.4,193.2,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_37,always-on,10,292.7,219.2,2.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_38,always-on,10,298.1,219.3,4.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_00,pipe B,10,34.5,16.4,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_01,pipe B,10,33.4,73.4,2.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_02,pipe B,10,33.7,132.9,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_03,pipe B,10,29.9,166.8,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_04,pipe B,10,20.8,191.5,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_05,pipe B,10,26.7,191.5,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_06,pipe B,10,22.5,215.3,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_07,pipe B,10,53.9,14.2,3.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_08,pipe B,10,59.6,13.8,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_09,pipe B,10,53.3,45.3,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_10,pipe B,10,60.3,66.6,2.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_11,pipe B,10,52.3,165.5,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_12,pipe B,10,52.6,193.7,3.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_13,pipe B,10,58.6,215.4,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_14,pipe B,10,82.9,16.0,3.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_15,pipe B,10,83.1,44.5,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_16,pipe B,10,90.1,103.9,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_17,pipe B,10,96.0,104.2,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_18,pipe B,10,102.1,104.1,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_19,pipe B,10,94.4,129.6,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_20,pipe B,10,83.0,162.3,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_21,pipe B,10,83.4,215.3,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_22,pipe B,10,137.8,16.0,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_23,pipe B,10,137.5,44.7,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_24,pipe B,10,132.2,74.9,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_25,pipe B,10,138.7,74.7,4.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_26,pipe B,10,132.5,103.7,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_27,pipe B,10,130.6,131.8,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_28,pipe B,10,136.4,132.1,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_29,pipe B,10,137.5,162.9,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_30,pipe B,10,135.1,191.5,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_31,pipe B,10,141.2,191.5,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_32,pipe B,10,138.8,215.4,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
