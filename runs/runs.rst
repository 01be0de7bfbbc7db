.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

==============
Flow runs
==============

Every run below was made with ``make bank-place bank-abstract top-place`` at
8 threads, at SS with 5% OCV, 30 ps setup uncertainty and ideal clocks. WNS
and TNS are at detailed placement after repair, and in brackets at global
placement. Hold is the worst hold slack at SS with ideal clocks. Global route
and DRC are not part of these runs, so overflow and DRC count are not
measured (n/m). Area is the standard-cell area at the floorplan, and the
cells are those placed. The commit names the sources that the run used.

The runs are listed below.

===  ==================  ========  =========  ================  ===========  ==========  ========  ===  ========  ======  ==========================
Run  Sources             Level     Stage      WNS ps            TNS ns       Hold ps     Overflow  DRC  Area um2  Cells   Decided
===  ==================  ========  =========  ================  ===========  ==========  ========  ===  ========  ======  ==========================
A    before c05c4fe      hag_bank  placement  0 (0)             0            n/m         n/m       n/m  1,635     11,566  bank meets timing
A    before c05c4fe      top       placement  -286 (-811)       -9.1         n/m         n/m       n/m  8,420     43,833  reset path into the banks
1    3dc9330             hag_bank  placement  0 (0)             0            n/m         n/m       n/m  1,635     11,566  bank reset register works
1    3dc9330             top       placement  0 (-314)          0            n/m         n/m       n/m  6,760     44,188  top meets timing
2    3dc9330, no MCP     top       placement  -143 (-360)       -0.3         n/m         n/m       n/m  6,773     44,200  scan_en cannot take 1 ns
3    3dc9330, case 0     both      placement  0 (-342)          0            27.7, 42.7  n/m       n/m  6,773     44,212  scan_en held in func mode
4    50c6248             hag_bank  placement  0 (0)             0            27.7        n/m       n/m  1,653     11,839  test-pin nets repaired
4    50c6248             top       placement  0 (-342)          0            42.7        n/m       n/m  6,773     44,212  33 port slew misses left
===  ==================  ========  =========  ================  ===========  ==========  ========  ===  ========  ======  ==========================

Run A was made on the first top RTL, before its wide registers were gated.
Run 2 removed the four-cycle multicycle path on ``scan_en``. Run 3 replaced
it with case analysis in the function-mode SDC. Run 4 frees the test pins
for the electrical repair only. Records of the deciding runs are in
``placement.rst``. The trial global routes were made outside these runs and
are reported there.
