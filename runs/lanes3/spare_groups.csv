group,domain,cells,x (um),y (um),spread (um),used,free
spare_ao_00,always-on,10,158.3,187.6,3.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_01,always-on,10,171.7,48.8,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_02,always-on,10,174.6,66.4,3.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_03,always-on,10,158.6,189.1,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_04,always-on,10,205.5,6.7,3.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_05,always-on,10,204.1,67.7,3.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_06,always-on,10,192.0,96.4,2.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_07,always-on,10,236.6,75.4,3.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_08,always-on,10,242.0,75.6,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_09,always-on,10,242.5,104.5,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_10,always-on,10,248.8,104.4,2.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_11,always-on,10,254.6,104.5,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_12,always-on,10,238.0,133.1,2.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_13,always-on,10,243.2,133.2,1.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_14,always-on,10,249.3,133.2,2.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_15,always-on,10,255.0,133.1,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_16,always-on,10,261.5,133.2,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_17,always-on,10,238.7,162.0,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_18,always-on,10,235.0,190.8,2.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_19,always-on,10,240.3,191.1,3.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_20,always-on,10,235.6,220.3,2.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_21,always-on,10,291.1,46.9,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_22,always-on,10,296.8,46.7,4.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_23,always-on,10,290.6,74.5,3.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_24,always-on,10,296.5,74.5,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_25,always-on,10,278.4,104.1,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_26,always-on,10,284.4,104.1,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_27,always-on,10,290.3,104.1,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_28,always-on,10,296.3,104.0,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_29,always-on,10,278.3,132.8,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_30,always-on,10,284.0,132.8,3.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_31,always-on,10,290.0,132.7,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_32,always-on,10,296.0,132.8,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_33,always-on,10,288.3,160.5,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_34,always-on,10,294.5,160.8,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_35,always-on,10,291.6,192.8,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_36,always-on,10,297.3,192.8,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_37,always-on,10,291.1,219.9,5.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_ao_38,always-on,10,297.6,219.8,5.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_00,pipe B,10,34.3,16.0,2.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_01,pipe B,10,33.5,74.3,2.0,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_02,pipe B,10,33.0,133.4,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_03,pipe B,10,29.9,167.0,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_04,pipe B,10,20.5,191.5,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_05,pipe B,10,26.3,191.7,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_06,pipe B,10,21.8,215.4,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_07,pipe B,10,53.7,14.4,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_08,pipe B,10,59.8,14.6,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_09,pipe B,10,53.3,45.1,1.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_10,pipe B,10,60.7,66.5,2.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_11,pipe B,10,52.5,165.5,2.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_12,pipe B,10,52.5,193.9,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_13,pipe B,10,55.4,215.2,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_14,pipe B,10,61.2,215.3,2.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_15,pipe B,10,82.9,45.3,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_16,pipe B,10,89.9,103.9,1.5,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_17,pipe B,10,96.0,103.9,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_18,pipe B,10,101.7,104.1,2.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_19,pipe B,10,93.7,130.0,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_20,pipe B,10,82.9,162.3,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_21,pipe B,10,82.5,215.6,5.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_22,pipe B,10,137.4,16.0,1.6,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_23,pipe B,10,137.1,45.3,1.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_24,pipe B,10,132.6,74.8,3.3,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_25,pipe B,10,139.3,74.8,2.9,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_26,pipe B,10,129.2,103.5,1.7,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_27,pipe B,10,134.6,103.7,2.2,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_28,pipe B,10,133.3,132.0,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_29,pipe B,10,137.3,162.8,2.4,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_30,pipe B,10,134.9,192.1,2.1,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
spare_b_31,pipe B,10,141.1,191.7,2.8,none,nand2 nor2 inv inv2 aoi21 oai21 ao22 buf sdff
