VERSION 5.8 ;
DESIGN ztu ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_history.u_bank0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 600480 1345680 ) FS ;
