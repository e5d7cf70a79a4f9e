# ============================================================================
# floorplan_bad.def   Floorplan faults that check_floorplan.py must reject
# ============================================================================
# Written by hand. Die 180 x 112.5 um, so the keep-out is x 72 to 108 um and
# y 0 to 28.125 um. Faults: no blockage or obstruction over the keep-out, a
# buffer and a supply strap inside it, a weight SRAM turned by 90 degrees,
# phase_sample[0] on the north edge, band_i[0] on the west edge, core_clk far
# from the keep-out, and a signal wire on M8.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN menai_hre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 112500 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3300 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- u_weight_store.u_weight_sram_0.u_macro fakeram7_128x64 + FIXED ( 2000 80000 ) W ;
- u_covariance.u_bank_on.u_macro fakeram_256x64 + FIXED ( 150000 60000 ) N ;
- stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 90000 1080 ) N ;
END COMPONENTS

PINS 4 ;
- phase_sample[0] + NET phase_sample[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 40000 112380 ) N ;
- band_i[0] + NET band_i[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 50000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 10000 120 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M7 ( -272 0 ) ( 272 1000 ) + PLACED ( 90000 0 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 90000 0 ) ( 90000 112500 ) ;
END SPECIALNETS

NETS 4 ;
- phase_sample[0] ( PIN phase_sample[0] ) ( stray_buffer A )
  + ROUTED M8 ( 40000 100000 ) ( 40000 20000 ) ;
- band_i[0] ( PIN band_i[0] ) ( stray_buffer Y ) ;
- core_clk ( PIN core_clk ) ;
- VDD ( PIN VDD ) ;
END NETS

END DESIGN
