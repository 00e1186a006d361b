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
        (INTERCONNECT \$gbuf\$clk_a/CLKO launch_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO level_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO plain_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO read_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_window\[1\].window.count_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_window\[1\].window.limit_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_sync_tracker.bank_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO u_sync.first_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO u_sync.second_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT launch_TRELLIS_FF_Q/Q chain1_LUT4/A (10:20:30) (10:20:30))
        (INTERCONNECT chain1_LUT4/F chain2_LUT4/A (11:21:31) (11:21:31))
        (INTERCONNECT chain2_LUT4/F chain3_LUT4/A (12:22:32) (12:22:32))
        (INTERCONNECT chain3_LUT4/F chain4_LUT4/A (13:23:33) (13:23:33))
        (INTERCONNECT chain4_LUT4/F chain5_LUT4/A (0:0:0) (0:0:0))
        (INTERCONNECT chain5_LUT4/OFX chain5_LUT4/B (5:5:5) (5:5:5))
        (INTERCONNECT chain5_LUT4/F chain6_LUT4/A (15:25:35) (15:25:35))
        (INTERCONNECT chain6_LUT4/F chain7_LUT4/A (16:26:36) (16:26:36))
        (INTERCONNECT chain7_LUT4/F level_TRELLIS_FF_Q/DI (17:27:37) (17:27:37))
        (INTERCONNECT u_sync_tracker.bank_TRELLIS_FF_Q/Q chain7_LUT4/B (600:700:800) (600:700:800))
        (INTERCONNECT chain6_LUT4/F u_window\[1\].window.limit_TRELLIS_FF_Q/DI (3000:3500:4000) (3000:3500:4000))
        (INTERCONNECT chain4_LUT4/F u_sync.first_TRELLIS_FF_Q/M (5000:5500:6000) (5000:5500:6000))
        (INTERCONNECT u_window\[1\].window.count_TRELLIS_FF_Q/Q count_LUT4/A (20:30:40) (20:30:40))
        (INTERCONNECT count_LUT4/F plain_TRELLIS_FF_Q/DI (30:40:50) (30:40:50))
        (INTERCONNECT launch_TRELLIS_FF_Q/Q read_TRELLIS_FF_Q/DI (0:0:0) (0:0:0))
        (INTERCONNECT u_sync.first_TRELLIS_FF_Q/Q u_sync.second_TRELLIS_FF_Q/M (5:10:15) (5:10:15))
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
    (INSTANCE launch_TRELLIS_FF_Q)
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
    (INSTANCE chain1_LUT4)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (10:20:30) (10:20:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE chain2_LUT4)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (10:20:30) (10:20:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE chain3_LUT4)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (10:20:30) (10:20:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE chain4_LUT4)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (10:20:30) (10:20:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE chain6_LUT4)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (10:20:30) (10:20:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE chain5_LUT4)
    (DELAY
      (ABSOLUTE
        (IOPATH A OFX (10:20:30) (10:20:30))
        (IOPATH B F (10:20:30) (10:20:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE chain7_LUT4)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (10:20:30) (10:20:30))
        (IOPATH B F (10:20:30) (10:20:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE level_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sync_tracker.bank_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_window\[1\].window.limit_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (50:50:50) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (50:50:50) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_window\[1\].window.count_TRELLIS_FF_Q)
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
    (INSTANCE count_LUT4)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (10:20:30) (10:20:30))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE plain_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE read_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_sync.first_TRELLIS_FF_Q)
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
    (INSTANCE u_sync.second_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
)
