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
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_config_crossing.delivered_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_config_crossing.delivered_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_reg_bus.address_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_reg_bus.staged_copy.0.0\$DPRAM_COMB0/WCK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_scheduler.loaded_channel_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_scheduler.loaded_channel_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_scheduler.loaded_channel_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_scheduler.loaded_channel_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_scheduler.loaded_channel_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_scheduler.loaded_channel_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_scheduler.loaded_channel_TRELLIS_FF_Q_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO u_scheduler.loaded_copy_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_config_crossing.delivered_TRELLIS_FF_Q/Q u_reg_bus.staged_copy.0.0\$DPRAM_COMB0/WD (300:350:400) (300:350:400))
        (INTERCONNECT u_reg_bus.address_TRELLIS_FF_Q/Q u_reg_bus.staged_copy.0.0\$DPRAM_COMB0/A (20:70:120) (20:70:120))
        (INTERCONNECT u_reg_bus.staged_copy.0.0\$DPRAM_COMB0/F u_scheduler.loaded_channel_TRELLIS_FF_Q_6/M (20:70:120) (20:70:120))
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
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_config_crossing.delivered_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_config_crossing.delivered_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_reg_bus.address_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_reg_bus.staged_copy.0.0\$DPRAM_COMB0)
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
    (INSTANCE u_scheduler.loaded_channel_TRELLIS_FF_Q)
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
    (INSTANCE u_scheduler.loaded_channel_TRELLIS_FF_Q_1)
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
    (INSTANCE u_scheduler.loaded_channel_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge LSR) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_scheduler.loaded_channel_TRELLIS_FF_Q_3)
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
    (INSTANCE u_scheduler.loaded_channel_TRELLIS_FF_Q_4)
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
    (INSTANCE u_scheduler.loaded_channel_TRELLIS_FF_Q_5)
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
    (INSTANCE u_scheduler.loaded_channel_TRELLIS_FF_Q_6)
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
    (INSTANCE u_scheduler.loaded_copy_TRELLIS_FF_Q)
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
