<!-- ========================================================================
     README.md   Menai-HRE implementation repository
     ======================================================================== -->

# Menai-HRE

Menai-HRE is a harmonic-recombination matrix engine for the digitizer chip of
a radio-astronomy receiver. Each cycle of core_clk it takes sixteen 8-bit
phase samples, removes a per-phase offset, multiplies by 32 programmable
10-bit weights and delivers I and Q of one harmonic band, rounded and
saturated to 16 bits, seven cycles later. Beside it, a covariance
correlator accumulates the 16 x 16 phase covariance over dwells into a
diode-on or diode-off bank in SRAM for the host's weight solver. The block
is one flat sign-off level, `menai_hre`, in ASAP7, with five
fakeram7_128x64 weight memories and two fakeram_256x64 banks.

Releases 1.1 (1062.5 MHz, with the leakage recovery ECO) and 1.2 (the
1125 MHz speed grade) have 8 lanes and share one footprint of 192.240 x
120.150 um. The derivative L16 is the same RTL with LANES = 16 on a
footprint of its own, 195.264 x 122.040 um, and its recovered database
is release 2.0. The release notes are in the Menai-HRE Integration
Notes, section 11, and the derivative's hand-off in section 12.

<img src="runs/r26_final.png" width="450" alt="Routed layout of the derivative L16">

*Routed layout of the derivative L16 (release run R26), weight SRAMs and banks on
the north edge, the loop-filter keep-out on the south edge with a
correlator half of eight lanes on each side.*

## Targets and results

Each target against each current release. The 1.1 figures were measured
in run R12 (d0ed4bb) on databases that runs R18, R24 and R26 rebuilt
byte-identical; the 1.2 figures are run R17's (6854b93). The 2.0 figures
are sign-off's and the own checks' on the derivative's recovered database
(R25) and, for the clock, its closed database (R23), built at fa41ce7;
release run R26 (420a49b) rebuilt both with the same netlists and figures.
SRAM figures are estimates.

| Target                          | Limit                   | 1.1 (R12, R18, R24) | 1.2 (R17, R18)       | 2.0 (R23, R25, R26)   |
|---------------------------------|-------------------------|---------------------|----------------------|-----------------------|
| core_clk period                 | 941 ps; 1.2: 888 ps     | 941 ps              | 888 ps               | 941 ps                |
| Setup, every mode and corner    | 0 ps                    | +13.2 ps            | +4.7 ps              | +16.1 ps              |
| Hold, every mode and corner     | 0 ps                    | +6.2 ps             | +7.9 ps              | +6.7 ps               |
| Cell leakage, SS, workload      | 60% of its start        | 0.811 mW (56.0%)    | 0.813 mW (55.6%)     | 0.703 mW (48.5%)      |
| Sign-off power, workload        | below its start         | 53.12 mW            | 54.40 mW             | 56.06 mW              |
| SLVT share of cells             | at most 28%             | 11.0%               | 10.7%                | 9.8% (start 25.8%)    |
| Latency, throughput             | 9 cycles, 1000 per 1000 | 7, 1000             | 7, 1000              | 7, 1000               |
| Die area                        | 23,100; 2.0: 23,840 um2 | 23,097.6 um2        | 23,097.6 um2         | 23,830.0 um2          |
| Utilization, core less keep-out | 51% to 53%              | 52.23%              | 52.35%               | 51.50%                |
| Logic cells                     | 120,000; 2.0: 126,000   | 52,481              | 52,481               | 53,406                |
| Share behind a regional gate    | at least 90%            | 94.76%              | 94.76%               | 94.32%                |
| core_clk insertion, SS and FF   | at most 350 ps          | 304.8, 201.3 ps     | 295.8, 204.0 ps      | 301.9, 201.5 ps       |
| core_clk skew, SS and FF        | at most 80 ps           | 35.4, 26.0 ps       | 32.5, 32.8 ps        | 25.8, 23.5 ps         |
| Region mean spread, SS and FF   | at most 20 ps           | 17.1, 12.9 ps       | 15.6, 12.1 ps        | 6.8, 7.7 ps           |
| Clock pin slew at TT            | at most 60 ps           | 36.4 ps             | 33.1 ps              | 32.1 ps               |
| Port registers from mean clock  | 5% of the period        | 14.9 ps             | 17.4 ps              | 9.4 ps                |
| Static IR drop per rail         | at most 3%              | 1.15%               | 1.15%                | 1.13%                 |
| LEF abstract                    | equal to its reference  | equal to 1.0's      | equal to 1.0's       | equal to R23's        |
| Lines and branches covered      | 90%                     | 97.8%, 97.9%        | 97.8%, 97.9%         | 97.8%, 97.9%          |
| Mutants caught                  | 85%, 70%                | 30 of 30, 20 of 20  | 30 of 30, 20 of 20   | 30 of 30, 20 of 20    |

## Running

`make ci` is the test command, and `.ci/run` installs what it needs and
calls it. The release run is `make -j4 -k signoff`: it rebuilds every
release into build/ and signs off all six configurations with the
project's own checks.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  design off.
- OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7
  platform, Yosys with read_slang, KLayout, Verilator, Icarus Verilog and
  Python 3.

## What is open

- Release 2.0's recovery swaps a test_mode buffer at the core_clk root
  multiplexer, which moves every core_clk arrival at SS by 0.028 ps in the
  timer, so the own recovery check fails (signoff/pending).
- Release 1.2's balance corrections hold for its present placement only.
- The SRAM views are typical only, so power and drop are estimates.
- Sign-off's DRC judges a sample of the die's windows.

Every open item is listed in the Integration Notes, section 11.5.
