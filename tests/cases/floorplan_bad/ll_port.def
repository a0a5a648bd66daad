# =============================================================================
# ll_port.def    Floorplan with a misplaced keep-out and macro group
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ll_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 125000 175000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2234 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 172530 FS DO 2234 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_rxb.g_bank\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 51030 139200 ) N ;
- u_rxb.g_bank\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 51030 105600 ) N ;
- u_rxb.g_bank\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 59390 139200 ) FN ;
- u_rxb.g_bank\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 59390 105600 ) FN ;
- u_txq.g_bank\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 51030 2160 ) N ;
- u_txq.g_bank\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 51030 35760 ) N ;
- u_txq.g_bank\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 59390 2160 ) N ;
- u_txq.g_bank\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 59390 35760 ) N ;
END COMPONENTS
PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 125000 87500 ) N ;
- phy_hi + NET phy_hi + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 87500 ) N ;
- phy_lo + NET phy_lo + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 89500 ) N ;
- apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 62500 175000 ) N ;
END PINS
BLOCKAGES 5 ;
- PLACEMENT RECT ( 51030 77490 ) ( 71030 97490 ) ;
- LAYER M1 RECT ( 51030 77490 ) ( 71030 97490 ) ;
- LAYER M2 RECT ( 51030 77490 ) ( 71030 97490 ) ;
- LAYER M3 RECT ( 51030 77490 ) ( 71030 97490 ) ;
- LAYER M4 RECT ( 51030 77490 ) ( 71030 97490 ) ;
END BLOCKAGES
NETS 4 ;
- core_clk ( PIN core_clk ) ;
- phy_hi ( PIN phy_hi ) ;
- phy_lo ( PIN phy_lo ) ;
- apb_clk ( PIN apb_clk ) ;
END NETS
END DESIGN
