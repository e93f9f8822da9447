r11: static drop at the peak workload, bank and top
===================================================

Run r11's whole sign-off runs give both levels' power and static drop at the peak workload's own
power, over the same ``[power]`` window as run r10 (the workload run's three batches). The bank's comes
from its run with the release bars on r09's layout (``r11-signoff-tlb_bank.txt``), the top's from its
run on the route-ECO final (``r11-signoff-sibuyan_tlb.txt``). The figures and drop maps below were
written by ``make ir-record IR_RUNS="tlb_bank:r11 sibuyan_tlb:r11"`` from those runs' per-net voltage
files::

    tlb_bank: sign-off run r11, read from build/signoff/tlb_bank
    power 24.75 mW (24.75 mW on the run test=workload, mode func, corner TT, 1466.08 ns), supply 0.700 V, budget 0.6% at own power
    rail          own power          at 1.25 x  of budget      pins  worst pin
    VDD     1.840 mV  0.263%    2.300 mV  0.329%      43.8%    242371  clkbuf_4_7__f_clk_regs (75.222, 113.130) and 1 more at that voltage
    VSS     1.671 mV  0.239%    2.089 mV  0.298%      39.8%    242371  clkbuf_0_tlb_row_register\[3\].row_clk (83.646, 41.580)

    sibuyan_tlb: sign-off run r11, read from build/signoff/sibuyan_tlb
    power 120.56 mW (120.6 mW on the run test=workload, mode func, corner TT, 1466.08 ns), supply 0.700 V, budget 1.8% at own power
    rail          own power          at 1.25 x  of budget      pins  worst pin
    VDD     7.087 mV  1.012%    8.859 mV  1.266%      56.2%    926075  u_table_caches.u_prt_data.u_macro (17.165, 308.736)
    VSS    10.005 mV  1.429%   12.506 mV  1.787%      79.4%    926075  u_bank2 (87.246, 58.293)

    sum at 1.25 x, VDD: tlb_bank + sibuyan_tlb = 0.329% + 1.266% = 1.594% of 3%
    sum at 1.25 x, VSS: tlb_bank + sibuyan_tlb = 0.298% + 1.787% = 2.085% of 3%

Static drop is linear in the current, so the 1.25 x figures are those at own power times 1.25. The sum
adds each level's worst pin, which lie at different places, so it is an upper bound. The bank's figures
equal r10's, since its layout and workload are unchanged. The top's VDD drop fell from 1.026% to
1.012% and its VSS drop is unchanged at 1.429%, with 120.56 mW against r10's 120.33 mW. The grid is
the one in the *Sibuyan-TLB design plan*, unchanged since r10.

.. image:: r11_tlb_bank_ir.png

.. image:: r11_sibuyan_tlb_ir.png
