group,domain,cells,x (um),y (um),spread (um),used,free
spare_ao_00,always-on,10,136.0,63.8,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_01,always-on,10,113.9,195.0,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_02,always-on,10,138.0,35.9,3.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_03,always-on,10,137.3,194.6,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_04,always-on,10,174.2,13.0,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_05,always-on,10,180.3,12.7,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_06,always-on,10,176.9,34.4,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_07,always-on,10,182.4,68.1,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_08,always-on,10,184.0,90.3,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_09,always-on,10,189.7,90.0,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_10,always-on,10,180.5,112.7,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_11,always-on,10,186.8,112.6,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_12,always-on,10,183.2,139.2,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_13,always-on,10,180.8,163.0,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_14,always-on,10,175.1,190.9,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_15,always-on,10,198.9,91.3,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_16,always-on,10,248.3,66.6,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_17,always-on,10,254.0,66.9,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_18,always-on,10,248.1,89.0,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_19,always-on,10,253.9,89.0,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_20,always-on,10,245.6,112.6,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_21,always-on,10,251.9,112.7,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_22,always-on,10,245.7,139.8,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_23,always-on,10,252.3,139.8,1.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_24,always-on,10,248.4,164.7,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_25,always-on,10,254.6,164.6,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_26,always-on,10,248.1,188.7,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_27,always-on,10,254.2,188.4,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_00,pipe B,10,31.6,13.8,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_01,pipe B,10,30.4,141.6,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_02,pipe B,10,19.7,182.9,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_03,pipe B,10,51.3,13.4,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_04,pipe B,10,46.5,38.2,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_05,pipe B,10,52.4,38.3,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_06,pipe B,10,49.3,64.2,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_07,pipe B,10,46.4,88.8,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_08,pipe B,10,52.1,89.0,2.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_09,pipe B,10,43.4,114.2,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_10,pipe B,10,43.6,138.1,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_11,pipe B,10,40.5,183.4,2.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_12,pipe B,10,82.4,184.0,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_13,pipe B,10,115.4,39.2,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_14,pipe B,10,115.2,64.2,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_15,pipe B,10,114.8,88.9,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_16,pipe B,10,114.2,114.4,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_17,pipe B,10,114.9,139.8,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_18,pipe B,10,116.0,165.5,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_19,pipe B,10,115.3,183.8,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
