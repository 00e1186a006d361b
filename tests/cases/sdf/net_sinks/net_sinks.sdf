(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$clk_a/CLKO capture_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO foreign_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO launch_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO other_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO slow_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO spare_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT launch_TRELLIS_FF_Q/Q slow_TRELLIS_FF_Q/M (3000:3500:4000) (3000:3500:4000))
        (INTERCONNECT launch_TRELLIS_FF_Q/Q other_TRELLIS_FF_Q/M (500:510:520) (500:510:520))
        (INTERCONNECT launch_TRELLIS_FF_Q/Q dead_LUT4/B (100:110:120) (100:110:120))
        (INTERCONNECT launch_TRELLIS_FF_Q/Q mux_LUT4/A (10:20:30) (10:20:30))
        (INTERCONNECT launch_TRELLIS_FF_Q/Q launch_TRELLIS_FF_Q/M (500:510:520) (500:510:520))
        (INTERCONNECT launch_TRELLIS_FF_Q/Q dead_LUT4/A (100:110:120) (100:110:120))
        (INTERCONNECT mux_LUT4/F spare_TRELLIS_FF_Q/DI (1000:1500:2000) (1000:1500:2000))
        (INTERCONNECT mux_LUT4/F capture_TRELLIS_FF_Q/DI (10:20:30) (10:20:30))
        (INTERCONNECT foreign_TRELLIS_FF_Q/Q mux_LUT4/B (3000:3500:4000) (3000:3500:4000))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_b)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (40:60:80) (40:60:80))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE dead_LUT4)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (10:20:30) (10:20:30))
        (IOPATH B F (10:20:30) (10:20:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE foreign_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (40:60:80) (40:60:80))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (40:60:80) (40:60:80))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE mux_LUT4)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (10:20:30) (10:20:30))
        (IOPATH B F (10:20:30) (10:20:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE other_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (40:60:80) (40:60:80))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE slow_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (40:60:80) (40:60:80))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (50:50:50) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (50:50:50) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE spare_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (40:60:80) (40:60:80))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
)
