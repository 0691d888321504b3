VERSION 5.8 ;
DESIGN smilax_bie ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5000 3240 ) N ;
    - u_pipe_a.u_bift.u_sram.u_ram fakeram7_256x32 + FIXED ( 12000 12000 ) N ;
    - u_regs.mode\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 9800 6480 ) N ;
END COMPONENTS
END DESIGN
