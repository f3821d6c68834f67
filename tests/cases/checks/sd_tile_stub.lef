# ============================================================================
# sd_tile_stub.lef: small tile abstract for the top-level test DEFs
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO sd_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 10.000 ;
  SYMMETRY X Y ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 5.000 0.024 5.024 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 9.976 5.000 10.000 5.024 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 10.000 ;
  END
END sd_tile
END LIBRARY
