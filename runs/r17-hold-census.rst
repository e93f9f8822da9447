r17: hold-buffer census of release 1.0
======================================

This record counts every hold buffer of release 1.0's final databases by cause. It read run r16's
build of commit ``1c1ec2c``, whose design is release 1.0's (``runs/r16-empty-build.rst``): the final
netlist and extracted parasitics of each level, and, for the drift, each level's clock-tree database.
Nothing was rebuilt. The counts decide the fixes of release 1.1 (``runs/r18-bank-hold.rst``,
``runs/r19-top-hold.rst``).

How it was counted
------------------

``make hold-census`` runs ``scripts/hold_census.tcl`` in OpenSTA (``sta``) four times a level, at the
fast corner: in func and in shift mode, each with the constraints' derates and with every derate
removed. Each session lists the hold buffers (the resizer names them ``hold<N>``), follows each through
other hold buffers to the pins that it feeds, and writes the worst hold path to each such pin in the
timer's JSON format; a buffer that feeds a gate is judged by the worst hold path through that gate's
pin. ``scripts/hold_census.py`` then shares each buffer out equally over its endpoints and splits each
endpoint's shortfall into its parts: the flow's hold margin (20 ps), the constraints' hold uncertainty
(8 ps), the endpoint's library hold time, the skew between launch and capture clock with the derates
removed, the derates' share of the clock paths after the credit for their common part, and the derates'
share of the data path, less the data path's own delay without the buffers. An endpoint's buffers are
shared out over the parts that add to its shortfall, in proportion to their size. The delay that the
buffers add is read from the path (each buffer's input pin to the next pin after its output), so the
slack without them is an estimate: the driver's load and the wire would differ without them.

The outputs are committed as generated: ``runs/r17-census-tlb_bank.txt`` and
``runs/r17-census-sibuyan_tlb.txt`` (by ``scripts/hold_census.py``), ``runs/r17-drift-tlb_bank.txt``
and ``runs/r17-drift-sibuyan_tlb.txt`` (by ``scripts/hold_drift.py``, from ``make hold-drift-LEVEL``).
The script stops on any report that it cannot read, and checks at each endpoint that the parts add up to
the slack within 0.5 ps; its first version failed that check on an SRAM pin until the nominal data path
was used on both sides.

Counts
------

=====================  ===============================  ==================================
                       bank (each of four)              top
=====================  ===============================  ==================================
hold buffers           3,749 of 29,025 cells            11,693 of 45,233 cells
masters                BUFx2_ASAP7_75t_R 3,618; SLVT    BUFx2_ASAP7_75t_R 11,692; one BUFx3
                       BUFx2 and BUFx3 129; two larger
endpoints they feed    2,654                            8,301
power (peak workload)  0.046 mW of 24.746 mW            0.540 mW of 120.56 mW
=====================  ===============================  ==================================

Cells exclude fill and taps. Power is the sum of the buffers' rows in the sign-off power check's
instance table (``power/instances.tsv``) of r16.

By path class (buffers):

=============================  ======  =====
path class                     bank    top
=============================  ======  =====
scan hop (Q to SI)             3,490   8,070
register to register           1       1,544
into SRAM pins                 126     1,195
from input ports               127     878
scan: from scan-in port        3       0
scan: bank segment into top    0       4
resets                         1       2
=============================  ======  =====

By mode: every buffer that one mode needs, the other needs too (bank 3,694 both, 55 neither; top
11,549 both, 144 neither). The timer checks hold on a scan flop's SI in func mode and on its D in shift:
beside the checks conditioned on SE (``when : "(D * SE)"`` and ``"(!D * SE)"``), the scan flop's Liberty
carries an unconditioned hold check on each data pin, which holds whatever the scan enable is. No buffer
therefore serves one mode alone. The
"neither" buffers are those whose endpoints keep 20 ps without them on the routed design: the tree
stage's estimate needed them, the route did not.

By what they cover (buffers, shared out in proportion):

===============  =====  =====
part             bank   top
===============  =====  =====
margin (20 ps)   1,530  3,885
uncertainty      612    1,554
requirement      460    1,477
skew             468    2,878
clock derate     498    1,416
data derate      126    339
not needed       55     144
===============  =====  =====

Buffers at endpoints that would reach the flow's margin without any buffer once one part is taken
away: the margin, 2,624 in the bank and 5,241 at the top; the skew, 574 and 2,835; the clock derate, 388
and 531.

What the count says
-------------------

- **Scan hops are most of it.** 93% of the bank's buffers and 69% of the top's sit on Q-to-SI links.
  Their mean slack without the buffers is +8.4 ps in the bank and +5.6 ps at the top, so sign-off
  alone would need few of them; the flow's 20 ps margin is what buys them. At the top their mean skew
  is 10.8 ps, since the chains were stitched before the tree and cross leaves and gated branches.
- **The margin is the largest single cause.** Without the 20 ps margin, 70% of the bank's and 45% of the
  top's buffers would not be needed on the routed design.
- **At the top, skew is the next.** The top's clock paths part at the register tree's root: a gated
  branch's register at 276 ps against an SRAM on the register tree at 336 ps (FF, routed), with 17 and
  21 cells after the split. Register-to-register paths there need 31.6 ps of skew on average, and the
  SRAM write-data pins (50 ps of hold requirement) 29.9 ps. The tree stage's estimate put the gates'
  registers at 490 to 551 ps against the register tree's 513 ps (SS).
- **Input ports** pay for the derate on the whole capture path, which starts at an ideal clock
  (16.7 ps in the bank, 30.4 ps at the top on average). That is the constraints' budget, not the layout.

Drift from the tree stage to the route
--------------------------------------

``make hold-drift-LEVEL`` reads each timing-check pin's hold slack at the fast corner in func mode on
the clock-tree database (placement estimate, with the tree stage's clock-wire figures) and on the final
database with its SPEF. The pins that the tree stage left under 40 ps decide the margin, since the hold
repair stopped on them:

========  ======  ===========  =========  ======  =====
level     pins    1% worst     0.1%       worst   median
========  ======  ===========  =========  ======  =====
bank      4,640   -10.9 ps     -19.5 ps   -27.9   +0.3
top       8,341   -9.1 ps      -19.0 ps   -21.8   +0.4
========  ======  ===========  =========  ======  =====

Between the two stages the global-route stage repaired hold again and setup was repaired, so the drift
holds both the estimate's error and those edits.
