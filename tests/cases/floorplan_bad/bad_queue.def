# ============================================================================
# bad_queue.def : queue row that breaks the queue macro rules
# ============================================================================
# Eight queue macros in one row 14 um above the south edge, with threads 1
# and 2 swapped and a BTB macro standing over the two westmost macros.
# check_floorplan.py must fail queue_row_clear_of_btb and queue_thread_order.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1814 BY 366 STEP 54 270 ;
COMPONENTS 9 ;
    - u_btb.g_way\[0\].u_way.u_macro fakeram_256x64 + FIXED ( 24000 40000 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[0\].u_low.u_macro fakeregfile_64x64 + FIXED ( 14000 15080 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[0\].u_high.u_macro fakeregfile_64x64 + FIXED ( 24000 15080 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[2\].u_low.u_macro fakeregfile_64x64 + FIXED ( 34000 15080 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[2\].u_high.u_macro fakeregfile_64x64 + FIXED ( 44000 15080 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[1\].u_low.u_macro fakeregfile_64x64 + FIXED ( 54000 15080 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[1\].u_high.u_macro fakeregfile_64x64 + FIXED ( 64000 15080 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[3\].u_low.u_macro fakeregfile_64x64 + FIXED ( 74000 15080 ) N + HALO 2000 2000 2000 2000 ;
    - u_target_queue.g_thread\[3\].u_high.u_macro fakeregfile_64x64 + FIXED ( 84000 15080 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
END DESIGN
