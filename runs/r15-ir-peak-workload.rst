r15: grid and static IR drop at the peak workload
=================================================

The grid is the one in ``doc/plan.rst``, unchanged since run r11. The figures below are those of the
sign-off runs of run r15, the ``make signoff`` from an empty build folder at commit ``88839d8``
(``runs/r15-signoff-tlb_bank.txt`` and ``runs/r15-signoff-sibuyan_tlb.txt``), read by ``make ir-record
IR_RUNS="tlb_bank:r15 sibuyan_tlb:r15"`` (``scripts/ir_record.py``) from each run's power report and per-net voltage files.
The power is the bench's workload run (``test=workload``, mode func, corner TT), which is the peak
workload; each level's static drop is taken with ideal supplies at the sources that sign-off reads,
the bank's 22 pin shapes a rail on M6 and the top's bump pads on M9 (1,008 points on VDD, 1,344 on
VSS).

The generator's output::

    tlb_bank: sign-off run r15, read from build/signoff/tlb_bank
    power 24.75 mW (24.75 mW on the run test=workload, mode func, corner TT, 1466.08 ns), supply 0.700 V, budget 0.6% at own power
    rail          own power          at 1.25 x  of budget      pins  worst pin
    VDD     1.840 mV  0.263%    2.300 mV  0.329%      43.8%    242371  clkbuf_4_7__f_clk_regs (75.222, 113.130) and 1 more at that voltage
    VSS     1.671 mV  0.239%    2.089 mV  0.298%      39.8%    242371  clkbuf_0_tlb_row_register\[3\].row_clk (83.646, 41.580)
    Static drop is linear in the current, so the 1.25 x figures are those at own power times 1.25.
    picture runs/r15_tlb_bank_ir.png (10507 bytes)
    
    sibuyan_tlb: sign-off run r15, read from build/signoff/sibuyan_tlb
    power 120.56 mW (120.6 mW on the run test=workload, mode func, corner TT, 1466.08 ns), supply 0.700 V, budget 1.8% at own power
    rail          own power          at 1.25 x  of budget      pins  worst pin
    VDD     7.086 mV  1.012%    8.857 mV  1.265%      56.2%    926075  u_table_caches.u_prt_data.u_macro (17.165, 308.736)
    VSS    10.005 mV  1.429%   12.506 mV  1.787%      79.4%    926075  u_bank2 (87.246, 58.293)
    Static drop is linear in the current, so the 1.25 x figures are those at own power times 1.25.
    picture runs/r15_sibuyan_tlb_ir.png (15585 bytes)
    
    sum at 1.25 x, VDD: tlb_bank + sibuyan_tlb = 0.329% + 1.265% = 1.594% of 3%
    sum at 1.25 x, VSS: tlb_bank + sibuyan_tlb = 0.298% + 1.787% = 2.085% of 3%

The two levels together use 1.594% on VDD and 2.085% on VSS of the 3% limit at 1.25 times the peak
workload's power, the same as in runs r11 and r14 (``runs/r14-ir-peak-workload.rst``). The bank keeps within its
0.6% share and the top within its 1.8% share at the workload's own power. The drop maps are
``runs/r15_tlb_bank_ir.png`` and ``runs/r15_sibuyan_tlb_ir.png``, drawn by the same generator; their
pixels equal those of r14's pictures, and the files differ only in the comment that names the run.
