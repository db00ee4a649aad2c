# written by tests/cases/floorplan_scan_top.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scarab_rast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
ROW ROW_0 CoreSite 10080 200340 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 250740 N DO 780 BY 1 STEP 480 0 ;
COMPONENTS 31 ;
- u_slice0 raster_slice + FIXED ( 20000 20000 ) N ;
- u_slice1 raster_slice + FIXED ( 110000 20000 ) N ;
- u_slice2 raster_slice + FIXED ( 200000 20000 ) N ;
- u_slice3 raster_slice + FIXED ( 290000 20000 ) N ;
- u_clock_control.scan_enable\[0\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 20000 200340 ) N ;
- u_clock_control.scan_enable\[1\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 40000 200340 ) N ;
- u_clock_control.scan_enable\[2\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 60000 200340 ) N ;
- u_clock_control.scan_enable\[3\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 80000 200340 ) N ;
- u_clock_control.scan_enable\[4\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 100000 200340 ) N ;
- top_0 sg13g2_sdfrbpq_1 + PLACED ( 150000 250740 ) N ;
- scan_out_gate_0 sg13g2_and2_1 + PLACED ( 160080 250740 ) N ;
- scan_out_open_4 sg13g2_or2_1 + PLACED ( 170160 250740 ) N ;
- copy_buffer_4 sg13g2_buf_1 + PLACED ( 180240 250740 ) N ;
- scan_out_gate_1 sg13g2_and2_1 + PLACED ( 190320 250740 ) N ;
- scan_out_open_and sg13g2_and2_1 + PLACED ( 200400 250740 ) N ;
- scan_out_gate_4 sg13g2_and2_1 + PLACED ( 210480 250740 ) N ;
- scan_out_gate_5 sg13g2_and2_1 + PLACED ( 220560 250740 ) N ;
- scan_out_gate_6 sg13g2_and2_1 + PLACED ( 230640 250740 ) N ;
- scan_out_gate_7 sg13g2_and2_1 + PLACED ( 240720 250740 ) N ;
- scan_out_gate_8 sg13g2_and2_1 + PLACED ( 250800 250740 ) N ;
- scan_out_gate_9 sg13g2_and2_1 + PLACED ( 260880 250740 ) N ;
- scan_out_gate_10 sg13g2_and2_1 + PLACED ( 270960 250740 ) N ;
- scan_out_gate_11 sg13g2_and2_1 + PLACED ( 281040 250740 ) N ;
- scan_out_gate_12 sg13g2_and2_1 + PLACED ( 291120 250740 ) N ;
- scan_out_gate_13 sg13g2_and2_1 + PLACED ( 301200 250740 ) N ;
- scan_out_gate_14 sg13g2_and2_1 + PLACED ( 311280 250740 ) N ;
- scan_out_gate_15 sg13g2_and2_1 + PLACED ( 321360 250740 ) N ;
- scan_out_open_0 sg13g2_or2_1 + PLACED ( 331440 250740 ) N ;
- scan_out_open_1 sg13g2_or2_1 + PLACED ( 341520 250740 ) N ;
- scan_out_open_2 sg13g2_or2_1 + PLACED ( 351600 250740 ) N ;
- scan_out_open_3 sg13g2_or2_1 + PLACED ( 361680 250740 ) N ;
END COMPONENTS
PINS 31 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 100080 299850 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 101040 299850 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 102000 299850 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 102960 299850 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 103920 299850 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 104880 299850 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 105840 299850 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 106800 299850 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 107760 299850 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 108720 299850 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 109680 299850 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 110640 299850 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 111600 299850 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 112560 299850 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 113520 299850 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 114480 299850 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 115440 299850 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 116400 299850 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 117360 299850 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 118320 299850 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 119280 299850 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 120240 299850 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 121200 299850 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 122160 299850 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 123120 299850 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 124080 299850 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 125040 299850 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 126000 299850 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 126960 299850 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 127920 299850 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -150 ) ( 150 150 ) + PLACED ( 128880 299850 ) N ;
END PINS
NETS 52 ;
- scan_in[0] ( PIN scan_in[0] ) ( top_0 SCD ) ;
- top_0_q ( top_0 Q ) ( scan_out_gate_0 A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 X ) ;
- scan_out_open_4 ( scan_out_open_4 X ) ( scan_out_gate_0 B ) ;
- copy_4 ( copy_buffer_4 X ) ( scan_out_open_4 B ) ;
- scan_out[1] ( PIN scan_out[1] ) ( scan_out_gate_1 X ) ;
- scan_out_open_and ( scan_out_open_and X ) ( scan_out_gate_1 B ) ;
- u_clock_control.scan_enable\[0\] ( u_clock_control.scan_enable\[0\]$_DFFE_PN0P_ Q ) ( u_slice0 scan_en ) ( scan_out_open_0 B ) ( scan_out_open_1 B ) ;
- u_clock_control.scan_enable\[1\] ( u_clock_control.scan_enable\[1\]$_DFFE_PN0P_ Q ) ( u_slice1 scan_en ) ;
- u_clock_control.scan_enable\[2\] ( u_clock_control.scan_enable\[2\]$_DFFE_PN0P_ Q ) ( u_slice2 scan_en ) ;
- u_clock_control.scan_enable\[3\] ( u_clock_control.scan_enable\[3\]$_DFFE_PN0P_ Q ) ( u_slice3 scan_en ) ;
- u_clock_control.scan_enable\[4\] ( u_clock_control.scan_enable\[4\]$_DFFE_PN0P_ Q ) ( copy_buffer_4 A ) ( scan_out_open_and B ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_slice0 scan_in[0] ) ;
- scan_out_tail_4 ( u_slice0 scan_out[0] ) ( scan_out_gate_4 A ) ;
- scan_out[4] ( PIN scan_out[4] ) ( scan_out_gate_4 X ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_slice0 scan_in[1] ) ;
- scan_out_tail_5 ( u_slice0 scan_out[1] ) ( scan_out_gate_5 A ) ;
- scan_out[5] ( PIN scan_out[5] ) ( scan_out_gate_5 X ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_slice0 scan_in[2] ) ;
- scan_out_tail_6 ( u_slice0 scan_out[2] ) ( scan_out_gate_6 A ) ;
- scan_out[6] ( PIN scan_out[6] ) ( scan_out_gate_6 X ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_slice1 scan_in[0] ) ;
- scan_out_tail_7 ( u_slice1 scan_out[0] ) ( scan_out_gate_7 A ) ;
- scan_out[7] ( PIN scan_out[7] ) ( scan_out_gate_7 X ) ;
- scan_in[8] ( PIN scan_in[8] ) ( u_slice1 scan_in[1] ) ;
- scan_out_tail_8 ( u_slice1 scan_out[1] ) ( scan_out_gate_8 A ) ;
- scan_out[8] ( PIN scan_out[8] ) ( scan_out_gate_8 X ) ;
- scan_in[9] ( PIN scan_in[9] ) ( u_slice1 scan_in[2] ) ;
- scan_out_tail_9 ( u_slice1 scan_out[2] ) ( scan_out_gate_9 A ) ;
- scan_out[9] ( PIN scan_out[9] ) ( scan_out_gate_9 X ) ;
- scan_in[10] ( PIN scan_in[10] ) ( u_slice2 scan_in[0] ) ;
- scan_out_tail_10 ( u_slice2 scan_out[0] ) ( scan_out_gate_10 A ) ;
- scan_out[10] ( PIN scan_out[10] ) ( scan_out_gate_10 X ) ;
- scan_in[11] ( PIN scan_in[11] ) ( u_slice2 scan_in[1] ) ;
- scan_out_tail_11 ( u_slice2 scan_out[1] ) ( scan_out_gate_11 A ) ;
- scan_out[11] ( PIN scan_out[11] ) ( scan_out_gate_11 X ) ;
- scan_in[12] ( PIN scan_in[12] ) ( u_slice2 scan_in[2] ) ;
- scan_out_tail_12 ( u_slice2 scan_out[2] ) ( scan_out_gate_12 A ) ;
- scan_out[12] ( PIN scan_out[12] ) ( scan_out_gate_12 X ) ;
- scan_in[13] ( PIN scan_in[13] ) ( u_slice3 scan_in[0] ) ;
- scan_out_tail_13 ( u_slice3 scan_out[0] ) ( scan_out_gate_13 A ) ;
- scan_out[13] ( PIN scan_out[13] ) ( scan_out_gate_13 X ) ;
- scan_in[14] ( PIN scan_in[14] ) ( u_slice3 scan_in[1] ) ;
- scan_out_tail_14 ( u_slice3 scan_out[1] ) ( scan_out_gate_14 A ) ;
- scan_out[14] ( PIN scan_out[14] ) ( scan_out_gate_14 X ) ;
- scan_in[15] ( PIN scan_in[15] ) ( u_slice3 scan_in[2] ) ;
- scan_out_tail_15 ( u_slice3 scan_out[2] ) ( scan_out_gate_15 A ) ;
- scan_out[15] ( PIN scan_out[15] ) ( scan_out_gate_15 X ) ;
- scan_out_open_0 ( scan_out_open_0 X ) ( scan_out_gate_4 B ) ( scan_out_gate_5 B ) ( scan_out_gate_6 B ) ;
- scan_out_open_1 ( scan_out_open_1 X ) ( scan_out_gate_7 B ) ( scan_out_gate_8 B ) ( scan_out_gate_9 B ) ;
- scan_en ( PIN scan_en ) ( scan_out_open_4 A ) ( scan_out_open_and A ) ( scan_out_open_0 A ) ( scan_out_open_1 A ) ( scan_out_gate_13 B ) ( scan_out_gate_14 B ) ( scan_out_gate_15 B ) ;
- test_mode ( PIN test_mode ) ( scan_out_gate_10 B ) ( scan_out_gate_11 B ) ( scan_out_gate_12 B ) ;
END NETS
END DESIGN
