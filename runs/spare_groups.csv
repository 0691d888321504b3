group,domain,cells,x (um),y (um),spread (um),used,free
spare_ao_00,always-on,10,139.6,37.4,1.8,inv,nand2 nor2 inv2 aoi21 oai21 ao22 buf sdff
spare_ao_01,always-on,10,183.3,14.4,1.4,nand2,nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_02,always-on,10,178.4,34.7,3.3,nand2 inv2 aoi21 oai21 buf sdff,nor2 inv ao22
spare_ao_03,always-on,10,184.5,35.1,2.6,nand2 inv inv2,nor2 aoi21 oai21 ao22 buf sdff
spare_ao_04,always-on,10,184.0,66.2,1.5,nand2 inv inv2 aoi21 oai21 buf sdff,nor2 ao22
spare_ao_05,always-on,10,184.6,94.3,3.1,nand2 inv2,nor2 inv aoi21 oai21 ao22 buf sdff
spare_ao_06,always-on,10,179.3,113.9,3.0,inv2,nand2 nor2 inv aoi21 oai21 ao22 buf sdff
spare_ao_07,always-on,10,185.4,113.6,1.9,nand2,nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_08,always-on,10,180.2,139.3,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_09,always-on,10,173.1,164.2,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_10,always-on,10,179.1,164.3,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_11,always-on,10,174.3,188.9,3.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_12,always-on,10,200.0,67.7,2.6,nand2,nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_13,always-on,10,240.3,19.2,2.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_14,always-on,10,246.2,40.9,3.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_15,always-on,10,248.0,64.4,3.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_16,always-on,10,253.5,64.3,2.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_17,always-on,10,247.5,88.5,2.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_18,always-on,10,253.4,88.8,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_19,always-on,10,245.7,113.6,3.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_20,always-on,10,251.6,112.9,2.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_21,always-on,10,249.1,141.1,4.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_22,always-on,10,245.5,163.9,2.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_23,always-on,10,252.0,163.9,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_24,always-on,10,257.5,164.0,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_25,always-on,10,251.3,188.2,2.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_00,pipe B,10,31.9,142.1,2.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_01,pipe B,10,61.7,13.0,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_02,pipe B,10,55.8,64.3,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_03,pipe B,10,51.3,89.7,2.8,nand2 inv,nor2 inv2 aoi21 oai21 ao22 buf sdff
spare_b_04,pipe B,10,57.2,89.8,2.2,nand2 inv2,nor2 inv aoi21 oai21 ao22 buf sdff
spare_b_05,pipe B,10,47.1,114.0,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_06,pipe B,10,45.1,138.0,2.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_07,pipe B,10,40.5,164.0,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_08,pipe B,10,83.3,175.9,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_09,pipe B,10,112.1,13.7,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_10,pipe B,10,118.2,13.8,2.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_11,pipe B,10,112.0,39.3,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_12,pipe B,10,117.9,39.4,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_13,pipe B,10,112.8,63.3,2.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_14,pipe B,10,118.6,63.5,1.5,buf,nand2 nor2 inv inv2 aoi21 oai21 ao22 sdff
spare_b_15,pipe B,10,115.5,89.0,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_16,pipe B,10,112.4,114.0,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_17,pipe B,10,118.3,113.9,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_18,pipe B,10,115.6,138.7,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_19,pipe B,10,115.8,164.5,2.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_20,pipe B,10,111.2,183.3,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_21,pipe B,10,117.1,183.4,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
