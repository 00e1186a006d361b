# Corrector size at release 1.0

The later release may grow the dead-time and pile-up corrector by at most a
tenth, measured against these figures. They count every cell of the
synthesized netlist under `u_correctors` (the eight correctors, the shared
width-factor engine and the sync copy) at the release 1.0 commit 180d39e,
from `make release`'s synthesis:

    scripts/unit_size.py build/synth/field/otdr_top.json u_correctors

| Image | LUT4 equivalents | LUT4 | CCU2C | PFUMX | L6MUX21 | LUT RAM (DPR16X4) | FF | MULT18X18D |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| field | 15,348 | 10,448 | 2,450 | 1,865 | 0 | 112 | 12,483 | 65 |
| golden | 15,337 | 10,437 | 2,450 | 1,863 | 1 | 112 | 12,483 | 65 |

A LUT4 equivalent counts each CCU2C as its two LUT4 halves. The LUT RAM
cells and the wide-function multiplexers are listed on their own and not
folded into that figure. A tenth of the field image's figures is therefore
1,534 LUT4 equivalents, 1,248 flops and 6 multipliers.

## With background subtraction

The same count on the field image synthesized by CI's `make synth` at
712662f, with every background input of the array driven by the scheduler,
the hit windows and the Ethernet unit:

| Image | LUT4 equivalents | LUT4 | CCU2C | PFUMX | L6MUX21 | LUT RAM (DPR16X4) | FF | MULT18X18D |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| field, 712662f | 16,709 | 11,683 | 2,513 | 1,982 | 72 | 129 | 12,913 | 69 |
| growth | +1,361 | | | | | +17 | +430 | +4 |

The array stays within the tenth: 1,361 of 1,534 LUT4 equivalents, 430 of
1,248 flops and 4 of 6 multipliers. The 72 L6MUX21 are new in this count.
The design with the change has not been placed and routed.

## Factor memories in block RAM

At 0981e8b each corrector's factor memory is a block RAM instead of 12 LUT
RAM cells, to bring the whole image back towards the fill at which release
1.0 placed. The same count on that field image, synthesized with `make
synth`'s script:

| Image | LUT4 equivalents | LUT4 | CCU2C | PFUMX | L6MUX21 | LUT RAM (DPR16X4) | FF | MULT18X18D | DP16KD |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| field, 0981e8b | 16,648 | 11,622 | 2,513 | 1,951 | 33 | 33 | 12,938 | 69 | 8 |
| growth | +1,300 | | | | | -79 | +455 | +4 | +8 |

The array stays within the tenth in LUT4 equivalents, flops and
multipliers. It now takes eight block RAMs that the release 1.0 corrector
did not use, which the tenth does not count.
