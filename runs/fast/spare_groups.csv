group,domain,cells,x (um),y (um),spread (um),used,free
spare_ao_00,always-on,10,136.1,109.1,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_01,always-on,10,142.7,32.2,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_02,always-on,10,180.5,17.7,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_03,always-on,10,179.9,34.8,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_04,always-on,10,182.9,66.9,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_05,always-on,10,189.0,67.1,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_06,always-on,10,180.9,89.5,5.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_07,always-on,10,187.1,89.3,4.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_08,always-on,10,179.1,113.8,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_09,always-on,10,185.0,113.8,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_10,always-on,10,177.0,138.0,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_11,always-on,10,182.6,137.9,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_12,always-on,10,177.0,163.9,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_13,always-on,10,174.9,190.9,3.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_14,always-on,10,199.3,67.2,3.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_15,always-on,10,248.4,41.2,3.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_16,always-on,10,245.8,64.7,2.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_17,always-on,10,251.6,64.7,2.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_18,always-on,10,246.7,88.7,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_19,always-on,10,252.4,88.9,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_20,always-on,10,244.9,112.8,2.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_21,always-on,10,251.2,112.8,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_22,always-on,10,251.1,140.6,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_23,always-on,10,247.7,163.8,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_24,always-on,10,253.9,164.1,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_25,always-on,10,248.7,188.1,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_26,always-on,10,253.9,188.2,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_00,pipe B,10,23.2,170.1,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_01,pipe B,10,59.4,13.0,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_02,pipe B,10,54.5,65.9,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_03,pipe B,10,52.7,89.0,2.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_04,pipe B,10,44.7,114.8,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_05,pipe B,10,41.3,137.5,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_06,pipe B,10,47.3,137.8,3.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_07,pipe B,10,40.4,164.2,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_08,pipe B,10,82.9,183.0,2.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_09,pipe B,10,115.4,14.0,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_10,pipe B,10,111.7,39.0,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_11,pipe B,10,117.3,39.1,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_12,pipe B,10,111.9,63.7,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_13,pipe B,10,117.7,63.8,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_14,pipe B,10,115.6,88.6,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_15,pipe B,10,112.2,113.7,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_16,pipe B,10,118.0,114.1,2.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_17,pipe B,10,114.9,139.1,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_18,pipe B,10,112.4,164.6,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_19,pipe B,10,118.7,164.6,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
