# ============================================================================
# queue128_bad.def : derivative queue row out of its band and thread order
# ============================================================================
# The derivative's outline with the table macros as planned and the eight
# fakeregfile_128x64 macros in one row 14.04 um above the south edge, but
# with threads 1 and 2 swapped and thread 3's high half 2 um higher, so
# that it reaches 49.64 um against the band's 47.6 um. check_floorplan.py
# must fail queue_row_band and queue_thread_order on it with the
# derivative's settings.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 186354 117720 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3411 BY 428 STEP 54 270 ;
COMPONENTS 14 ;
    - u_direction_table.g_macro\[0\].u_counters.u_macro fakeram_256x128 + FIXED ( 1080 32640 ) FN + HALO 2000 2000 2000 2000 ;
    - u_direction_table.g_macro\[1\].u_counters.u_macro fakeram_256x128 + FIXED ( 168554 32640 ) N + HALO 2000 2000 2000 2000 ;
    - u_btb.g_way\[0\].u_way.u_macro fakeram_256x64 + FIXED ( 25800 74640 ) FN + HALO 2000 2000 2000 2000 ;
    - u_btb.g_way\[1\].u_way.u_macro fakeram_256x64 + FIXED ( 25800 32640 ) FN + HALO 2000 2000 2000 2000 ;
    - u_btb.g_way\[2\].u_way.u_macro fakeram_256x64 + FIXED ( 143834 74640 ) N + HALO 2000 2000 2000 2000 ;
    - u_btb.g_way\[3\].u_way.u_macro fakeram_256x64 + FIXED ( 143834 32640 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[0\].u_low.u_macro fakeregfile_128x64 + FIXED ( 46000 15120 ) FN + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[0\].u_high.u_macro fakeregfile_128x64 + FIXED ( 58000 15120 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[2\].u_low.u_macro fakeregfile_128x64 + FIXED ( 70000 15120 ) FN + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[2\].u_high.u_macro fakeregfile_128x64 + FIXED ( 82000 15120 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[1\].u_low.u_macro fakeregfile_128x64 + FIXED ( 94000 15120 ) FN + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[1\].u_high.u_macro fakeregfile_128x64 + FIXED ( 106000 15120 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[3\].u_low.u_macro fakeregfile_128x64 + FIXED ( 118000 15120 ) FN + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[3\].u_high.u_macro fakeregfile_128x64 + FIXED ( 130000 17120 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
END DESIGN
