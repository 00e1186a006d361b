(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "tests/cases/sdf/related/make_case.py")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$clk_sample/CLKO u_line\[0\].line.near_ff/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_txc/CLKO u_line\[0\].line.switch_ff/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sample/CLKO u_line\[1\].line.near_ff/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_txc/CLKO u_line\[1\].line.switch_ff/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_line\[0\].line.near_ff/Q u_line\[0\].line.switch_lut/A (1200:1300:1400) (1200:1300:1400))
        (INTERCONNECT u_line\[0\].line.switch_lut/F u_line\[0\].line.switch_ff/DI (0:100:200) (0:100:200))
        (INTERCONNECT u_line\[1\].line.near_ff/Q u_line\[1\].line.switch_lut/A (700:800:900) (700:800:900))
        (INTERCONNECT u_line\[1\].line.switch_lut/F u_line\[1\].line.switch_ff/DI (0:100:200) (0:100:200))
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
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_txc)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_line\[0\].line.near_ff)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_line\[0\].line.switch_ff)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_line\[0\].line.switch_lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_line\[1\].line.near_ff)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_line\[1\].line.switch_ff)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_line\[1\].line.switch_lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
)
