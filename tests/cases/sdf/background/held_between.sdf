(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "tests/cases/sdf/background/make_case.py")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$clk_hist/CLKO u_correctors.background_memory.0.0\$DPRAM_COMB0/WCK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sample/CLKO u_correctors.copy_step_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_hist/CLKO u_correctors.served_table.0.0\$DPRAM_COMB0/WCK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_hist/CLKO u_correctors.serving_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sample/CLKO u_correctors.sync_copy.0.0\$DPRAM_COMB0/WCK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_hist/CLKO u_correctors.u_corrector\[0\].corrector.dead_bins_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_hist/CLKO u_correctors.u_factors.background_wdata_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_hist/CLKO u_correctors.u_factors.sync_addr_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_hist/CLKO u_correctors.u_factors.term_sync_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sample/CLKO u_eth.builder.background_measured_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sample/CLKO u_eth.builder.background_mixed_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sample/CLKO u_eth.builder.read_measured_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sample/CLKO u_scheduler.snapshot_background_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sample/CLKO u_scheduler.snapshot_channel_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sample/CLKO u_window\[0\].window.dark_count_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sample/CLKO u_window\[0\].window.hits_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_scheduler.snapshot_background_TRELLIS_FF_Q/Q u_correctors.served_background_LUT4/A (1500:1600:1700) (1500:1600:1700))
        (INTERCONNECT u_correctors.serving_TRELLIS_FF_Q/Q u_correctors.served_background_LUT4/B (300:400:500) (300:400:500))
        (INTERCONNECT u_correctors.served_background_LUT4/F u_correctors.u_factors.background_wdata_TRELLIS_FF_Q/DI (300:400:500) (300:400:500))
        (INTERCONNECT u_correctors.u_factors.background_wdata_TRELLIS_FF_Q/Q u_correctors.background_memory.0.0\$DPRAM_COMB0/WD (300:400:500) (300:400:500))
        (INTERCONNECT u_eth.builder.read_measured_TRELLIS_FF_Q/Q u_correctors.background_memory.0.0\$DPRAM_COMB0/A (400:500:600) (400:500:600))
        (INTERCONNECT u_correctors.background_memory.0.0\$DPRAM_COMB0/F u_eth.builder.background_measured_TRELLIS_FF_Q/DI (900:1000:1100) (900:1000:1100))
        (INTERCONNECT u_scheduler.snapshot_channel_TRELLIS_FF_Q/Q u_correctors.u_corrector\[0\].corrector.dead_bins_TRELLIS_FF_Q/M (1800:1900:2000) (1800:1900:2000))
        (INTERCONNECT u_correctors.copy_step_TRELLIS_FF_Q/Q u_correctors.sync_copy.0.0\$DPRAM_COMB0/WAD0 (300:400:500) (300:400:500))
        (INTERCONNECT u_correctors.u_factors.sync_addr_TRELLIS_FF_Q/Q u_correctors.sync_copy.0.0\$DPRAM_COMB0/A (400:500:600) (400:500:600))
        (INTERCONNECT u_correctors.sync_copy.0.0\$DPRAM_COMB0/F u_correctors.u_factors.term_sync_TRELLIS_FF_Q/DI (1100:1200:1300) (1100:1200:1300))
        (INTERCONNECT u_window\[0\].window.dark_count_TRELLIS_FF_Q/Q u_correctors.served_background_LUT4/D (100:200:300) (100:200:300))
        (INTERCONNECT u_window\[0\].window.hits_TRELLIS_FF_Q/Q u_correctors.served_background_LUT4/C (800:900:1000) (800:900:1000))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_hist)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_sample)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_correctors.background_memory.0.0\$DPRAM_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge WD) (posedge WCK) (0:0:0) (169:196:224))
      (SETUPHOLD (negedge WD) (posedge WCK) (0:0:0) (169:196:224))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_correctors.copy_step_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_correctors.served_background_LUT4)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_correctors.served_table.0.0\$DPRAM_COMB0)
    (DELAY
      (ABSOLUTE
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_correctors.serving_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_correctors.sync_copy.0.0\$DPRAM_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge WAD0) (posedge WCK) (0:0:0) (224:248:272))
      (SETUPHOLD (negedge WAD0) (posedge WCK) (0:0:0) (224:248:272))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_correctors.u_corrector\[0\].corrector.dead_bins_TRELLIS_FF_Q)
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
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_correctors.u_factors.background_wdata_TRELLIS_FF_Q)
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
    (INSTANCE u_correctors.u_factors.sync_addr_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_correctors.u_factors.term_sync_TRELLIS_FF_Q)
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
    (INSTANCE u_eth.builder.background_measured_TRELLIS_FF_Q)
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
    (INSTANCE u_eth.builder.background_mixed_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_eth.builder.read_measured_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_scheduler.snapshot_background_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_scheduler.snapshot_channel_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_window\[0\].window.dark_count_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_window\[0\].window.hits_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
)
