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
120.150 um. Release 2.0 will be the derivative L16, the same RTL with
LANES = 16 on an outline of its own, after its leakage recovery. The
release notes are in the Menai-HRE Integration Notes, section 11.

<img src="runs/r10_final.png" width="450" alt="Routed layout of release 1.0">

*Routed layout of release 1.0 (run R10), weight SRAMs on the north edge
and the loop-filter keep-out on the south edge.*

## Targets and results

The table gives each target against each current release. The 1.1 figures
were measured in run R12 on the databases that runs R18 (at 6854b93) and
R22 rebuilt byte-identical, R18 with SIGNOFF PASS. The 1.2 figures are
those of run R17, which R18 rebuilt byte-identical. Figures through the
SRAMs rest on typical-only views and are estimates. The derivative's locked
limits differ only in the die area (at most 23,840 um2) and the cell
ceiling (126,000).

| Target                          | Limit                   | 1.1 (R18 at 6854b93, R22) | 1.2 (R17, R18)            | 2.0       |
|---------------------------------|-------------------------|---------------------------|---------------------------|-----------|
| core_clk period                 | 941 ps; 1.2: 888 ps     | 941 ps                    | 888 ps                    | see below |
| Setup, every mode and corner    | 0 ps                    | +13.2 ps                  | +4.7 ps (func, SS)        | see below |
| Hold, every mode and corner     | 0 ps                    | +6.2 ps                   | +7.9 ps (shift, FF)       | see below |
| Cell leakage, SS, workload      | 1.1: at most 60% of 1.0 | 0.811 mW (56.0%)          | 0.813 mW (start 1.461 mW) | see below |
| Sign-off power, workload        | below its start         | 53.12 mW                  | 54.40 mW (start 55.02)    | see below |
| SLVT share of cells             | at most 28%             | 11.0%                     | 10.7% (start 24.8%)       | see below |
| Latency, throughput             | 9 cycles, 1000 per 1000 | 7, 1000                   | 7, 1000                   | see below |
| Die area                        | at most 23,100 um2      | 23,097.6 um2              | 23,097.6 um2              | see below |
| Utilization, core less keep-out | 51% to 53%              | 52.23%                    | 52.35%                    | see below |
| Logic cells                     | at most 120,000         | 52,481                    | 52,481                    | see below |
| Share behind a regional gate    | at least 90%            | 94.76%                    | 94.76%                    | see below |
| core_clk insertion, SS and FF   | at most 350 ps          | 304.8, 201.3 ps           | 295.8, 204.0 ps           | see below |
| core_clk skew, SS and FF        | at most 80 ps           | 35.4, 26.0 ps             | 32.5, 32.8 ps             | see below |
| Region mean spread, SS and FF   | at most 20 ps           | 17.1, 12.9 ps             | 15.6, 12.1 ps             | see below |
| Clock arrival against 1.1       | within 10 ps            |                           | at most 8.4 ps            | see below |
| Clock pin slew at TT            | at most 60 ps           | 36.4 ps                   | 33.1 ps                   | see below |
| Port registers from mean clock  | within 5% of the period | 14.9 ps                   | 17.4 ps                   | see below |
| Static IR drop per rail         | at most 3%              | 1.15%                     | 1.15%                     | see below |
| LEF abstract against 1.0        | equal                   | equal                     | equal                     | see below |
| Lines and branches covered      | 90%                     | 97.8%, 97.9%              | 97.8%, 97.9%              | see below |
| Mutants caught                  | 85%, 70%                | 30 of 30, 20 of 20        | 30 of 30, 20 of 20        | see below |

## Running

`make ci` is the test command, and `.ci/run` installs what it needs and
calls it. The release run is `make -j4 -k signoff`, which rebuilds every
release into build/ and signs off all four configurations with the
project's own checks.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  design off.
- OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7
  platform, Yosys with read_slang, KLayout, Verilator, Icarus Verilog and
  Python 3.

## What is open

- Release 2.0 is not built or signed off. The derivative's first pass
  (run R21) misses the region spread at SS (25.9 ps against 20 ps), one
  copy of its phase broadcast has a 309.3 ps slew that the ECO stage
  cannot repair, so ECO_FIRST_PASS is still set, and it has no leakage
  recovery or views.
- Release 1.2's balance corrections hold for its present placement only.
- The SRAM views are typical only, so sign-off's power and drop are
  estimates.
- Sign-off's DRC judges a sample of the die's windows.

Every open item is listed in the Integration Notes, section 11.5.

