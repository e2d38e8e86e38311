VERSION 5.8 ;
DESIGN paisley_mvr ;
UNITS DISTANCE MICRONS 4000 ;
GROUPS 2 ;
- CLAMPS \g_engine\[1\].g_clamp.u_clamp_rec.g_bit\[0\].u_and \g_engine\[1\].g_clamp.u_clamp_rec.g_bit\[1\].u_and + REGION clamp_band ;
- VDD_SW place_buffer_1 + REGION fence ;
END GROUPS
END DESIGN
