VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nma_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN nma_tile 0 0 ;
  SIZE 120.096 BY 120.960 ;
  SYMMETRY X Y ;
  PIN rsp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 119.904 10.548 120.096 10.572 ;
    END
  END rsp_data[0]
  PIN rd_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 119.904 20.148 120.096 20.172 ;
    END
  END rd_req_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 119.904 60.468 120.096 60.492 ;
    END
  END core_clk
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 119.904 90.228 120.096 90.252 ;
    END
  END ring_in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.000 0.000 1.120 120.960 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 3.700 0.000 3.820 120.960 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 120.096 120.960 ;
    LAYER M2 ;
      RECT 0 0 120.096 120.960 ;
    LAYER M3 ;
      RECT 0 0 120.096 120.960 ;
    LAYER M4 ;
      RECT 0 0 119.796 120.960 ;
    LAYER M5 ;
      RECT 0 0 120.096 120.960 ;
  END
END nma_tile

END LIBRARY
