# written by tests/cases/floorplan_scan_top.py
VERSION 5.8 ;
MACRO raster_slice
  CLASS BLOCK ;
  SIZE 60 BY 40 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 2.00 39.70 2.30 40.00 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 4.00 39.70 4.30 40.00 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 6.00 39.70 6.30 40.00 ;
    END
  END scan_in[2]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 8.00 39.70 8.30 40.00 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 10.00 39.70 10.30 40.00 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 12.00 39.70 12.30 40.00 ;
    END
  END scan_out[2]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 14.00 39.70 14.30 40.00 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 16.00 39.70 16.30 40.00 ;
    END
  END test_mode
END raster_slice
END LIBRARY
