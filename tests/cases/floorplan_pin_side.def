VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN r2c ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249480 166320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4580 BY 1 STEP 54 0 ;
ROW ROW_607 asap7sc7p5t 1080 164970 FS DO 4580 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_page_store.g_bank\[0\].u_bank.u_low.u_macro fakeram_256x128 + FIXED ( 1080 1104 ) FN ;
    - u_page_store.g_bank\[0\].u_bank.u_high.u_macro fakeram_256x128 + FIXED ( 37800 1104 ) N ;
    - u_page_store.g_bank\[1\].u_bank.u_low.u_macro fakeram_256x128 + FIXED ( 58536 1104 ) FN ;
    - u_page_store.g_bank\[1\].u_bank.u_high.u_macro fakeram_256x128 + FIXED ( 95256 1104 ) N ;
    - u_column_store.g_column\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 137538 123120 ) FN ;
    - u_column_store.g_column\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 174258 123120 ) N ;
    - u_column_store.g_column\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 194940 123120 ) FN ;
    - u_column_store.g_column\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 231660 123120 ) N ;
    - u_column_store.g_column\[4\].u_sram.u_macro fakeram_256x64 + FIXED ( 145854 1104 ) FN ;
    - u_column_store.g_column\[5\].u_sram.u_macro fakeram_256x64 + FIXED ( 145854 43200 ) FN ;
    - u_column_store.g_column\[6\].u_sram.u_macro fakeram_256x64 + FIXED ( 182574 1104 ) N ;
    - u_column_store.g_column\[7\].u_sram.u_macro fakeram_256x64 + FIXED ( 182574 43200 ) N ;
    - u_column_store.u_varlen_sram.u_macro fakeram_256x128 + FIXED ( 203310 1104 ) FN ;
    - u_column_store.u_valid_sram.u_macro fakeram7_256x32 + FIXED ( 240030 1104 ) N ;
END COMPONENTS
PINS 10 ;
    - page_tdata[0] + NET page_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 87180 ) N ;
    - page_tready + NET page_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 35 150288 ) N ;
    - chunk_tdata[7] + NET chunk_tdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 140076 42 ) N ;
    - chunk_tready + NET chunk_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 249445 88592 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 115596 42 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 130476 42 ) N ;
    - reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 121356 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 125772 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -82620 ) ( 800 82620 )
        + FIXED ( 5080 83160 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -82620 ) ( 800 82620 )
        + FIXED ( 15880 83160 ) N ;
END PINS
END DESIGN
