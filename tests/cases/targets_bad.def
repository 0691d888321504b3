VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smilax_bie ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40176 40176 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 706 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 706 BY 1 STEP 54 0 ;
TRACKS X 40 DO 500 STEP 80 LAYER M7 ;
REGIONS 1 ;
- PIPE_B ( 1080 1080 ) ( 20088 38880 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 4 ;
- u_pipe_b.count_q DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 1080 ) N ;
- u_iso_b.g_data[0].u_clamp.u_and AND2x2_ASAP7_75t_SL + PLACED ( 5022 1080 ) N ;
- u_regs.buffer BUFx2_ASAP7_75t_SL + PLACED ( 25002 1350 ) FS ;
- u_regs.inverter INVx1_ASAP7_75t_SL + PLACED ( 27000 1350 ) FS ;
END COMPONENTS
PINS 2 ;
- copy_a_data[0] + NET copy_a_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 15012 ) N ;
- VDD_SW + NET VDD_SW + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M9 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 30000 20000 ) N ;
END PINS
BLOCKAGES 1 ;
- LAYER M7 RECT ( 10000 0 ) ( 12000 40176 ) ;
END BLOCKAGES
SPECIALNETS 3 ;
- VDD ( u_pipe_b.count_q VDD ) ( u_regs.inverter VDD ) + USE POWER ;
- VDD_SW ( u_iso_b.g_data[0].u_clamp.u_and VDD ) ( u_regs.buffer VDD ) + USE POWER ;
- VSS ( u_pipe_b.count_q VSS ) ( u_iso_b.g_data[0].u_clamp.u_and VSS ) ( u_regs.buffer VSS ) ( u_regs.inverter VSS ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
- copy_a_data[0] ( PIN copy_a_data[0] ) ( u_regs.buffer Y ) ;
- n1 ( u_regs.buffer A ) ( u_regs.inverter Y )
  + ROUTED M6 ( 9000 1500 ) ( 11000 * ) VIA67
    NEW M7 ( 11000 1500 ) ( * 20000 ) ;
END NETS
END DESIGN
