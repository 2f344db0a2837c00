VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ccu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ccu_slice 0 0 ;
  SIZE 20.0 BY 30.0 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.00 0.00 1.10 0.30 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.00 0.00 2.10 0.30 ;
    END
  END core_rst_n
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.00 0.00 3.10 0.30 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.00 0.00 4.10 0.30 ;
    END
  END scan_out[0]
  PIN slice_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.00 0.00 5.10 0.30 ;
    END
  END slice_id[0]
  PIN mark_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.00 0.00 6.10 0.30 ;
    END
  END mark_in_valid
  PIN mark_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.00 0.00 7.10 0.30 ;
    END
  END mark_in_data[1]
  PIN mark_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.00 0.00 8.10 0.30 ;
    END
  END mark_in_data[0]
  PIN mark_in_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.00 0.00 9.10 0.30 ;
    END
  END mark_in_credit
  PIN time_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.00 0.00 10.10 0.30 ;
    END
  END time_in[1]
  PIN time_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.00 0.00 11.10 0.30 ;
    END
  END time_in[0]
  PIN sched_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.00 0.00 12.10 0.30 ;
    END
  END sched_out_valid
  PIN sched_out_local[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.00 0.00 13.10 0.30 ;
    END
  END sched_out_local[1]
  PIN sched_out_local[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.00 29.70 1.10 30.00 ;
    END
  END sched_out_local[0]
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.00 29.00 0.30 29.10 ;
    END
  END ring_clk
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.00 28.00 0.30 28.10 ;
    END
  END ring_in_valid
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.70 29.00 20.00 29.10 ;
    END
  END ring_out_valid
END ccu_slice

END LIBRARY
