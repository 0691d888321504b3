VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smilax_bie ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 21 ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 1080 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 1054 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - _005_ INVx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - _006_ NAND2xp33_ASAP7_75t_R + PLACED ( 3200 2160 ) N ;
    - _011_ AND2x2_ASAP7_75t_R + PLACED ( 3400 2160 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5000 3240 ) N ;
    - clkbuf_0_gclk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 3240 ) N ;
    - clkbuf_0_hclk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5800 3240 ) N ;
    - clkbuf_1_0_clk INVx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6200 3240 ) N ;
    - clkbuf_1_1_clk INVx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6600 3240 ) N ;
    - g_scan_ao\[0\].u_clamp.u_and AND2x2_ASAP7_75t_SL + PLACED ( 7000 4320 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7400 4320 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7800 4320 ) N ;
    - spare_ao_00_sdff SDFHx1_ASAP7_75t_R + PLACED ( 8200 5400 ) N ;
    - spare_ao_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 9400 5400 ) N ;
    - u_bridge.req$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 9800 6480 ) N ;
    - u_pipe_a.g_lane\[0\].u_lane.credit\[0\]$_SDFF_PP1_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 7560 ) N ;
    - u_pipe_a.u_bift.u_sram.u_ram fakeram7_256x32 + FIXED ( 12000 12000 ) N ;
    - u_power.u_clock_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 11000 8640 ) N ;
    - u_regs.mode$_DLATCH_P_ DHLx1_ASAP7_75t_R + PLACED ( 11400 8640 ) N ;
END COMPONENTS
END DESIGN
