group,domain,cells,x (um),y (um),spread (um),used,free
spare_ao_00,always-on,10,136.0,139.5,2.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_01,always-on,10,139.2,33.5,2.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_02,always-on,10,182.1,18.0,3.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_03,always-on,10,177.8,36.2,2.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_04,always-on,10,178.7,63.0,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_05,always-on,10,184.5,93.9,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_06,always-on,10,178.9,112.7,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_07,always-on,10,184.8,112.9,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_08,always-on,10,176.7,138.7,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_09,always-on,10,182.7,138.7,2.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_10,always-on,10,176.6,162.9,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_11,always-on,10,175.2,190.9,4.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_12,always-on,10,214.7,15.4,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_13,always-on,10,199.9,92.9,3.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_14,always-on,10,240.5,17.2,1.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_15,always-on,10,246.4,39.2,3.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_16,always-on,10,246.8,63.9,2.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_17,always-on,10,252.9,64.1,2.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_18,always-on,10,246.1,89.0,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_19,always-on,10,252.5,88.5,3.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_20,always-on,10,245.2,113.0,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_21,always-on,10,251.0,113.0,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_22,always-on,10,250.8,141.5,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_23,always-on,10,248.5,164.1,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_24,always-on,10,254.1,164.1,2.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_25,always-on,10,250.3,188.6,4.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_00,pipe B,10,32.2,141.5,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_01,pipe B,10,62.8,12.5,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_02,pipe B,10,50.8,64.6,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_03,pipe B,10,57.1,64.5,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_04,pipe B,10,52.9,88.3,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_05,pipe B,10,45.1,114.9,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_06,pipe B,10,42.1,137.5,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_07,pipe B,10,47.8,137.6,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_08,pipe B,10,40.1,183.1,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_09,pipe B,10,83.4,183.4,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_10,pipe B,10,115.6,13.7,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_11,pipe B,10,110.8,38.9,3.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_12,pipe B,10,117.3,38.7,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_13,pipe B,10,112.1,64.0,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_14,pipe B,10,118.3,64.2,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_15,pipe B,10,115.4,89.0,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_16,pipe B,10,112.4,113.6,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_17,pipe B,10,118.6,113.4,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_18,pipe B,10,115.5,139.3,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_19,pipe B,10,113.1,164.8,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_20,pipe B,10,118.4,164.6,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
