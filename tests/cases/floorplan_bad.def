VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zenith_ical ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u_despread.g_acc_0.u_acc.u_macro fakeregfile_64x64 + FIXED ( 20000 40000 ) N ;
    - u_fold.obs_q_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - tx_data[0] + NET tx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 99988 50000 ) N ;
    - dac_data[0] + NET dac_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
      + PLACED ( 50000 99980 ) N ;
END PINS
NETS 2 ;
    - tx_data[0] ( PIN tx_data[0] ) ( u_fold.obs_q_0 D ) ;
    - dac_data[0] ( PIN dac_data[0] ) ( u_fold.obs_q_0 QN ) ;
END NETS
END DESIGN
