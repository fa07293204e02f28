# Full run of commit a58f25f

`make -j7 --output-sync=target full repeat` from a clean clone of commit
a58f25f with an empty `HOME`, after `scripts/install`, started at 05:25.
The commit holds the response unit, the client and the plant with the RTL,
constraints and flow of commit bb05ad5 (BUILD_ID 8cb0c658, BUILD_FLAGS 0).
It was meant as the release run of the image and did not become one: `make
repeat` failed on its netlist comparison, which stopped make from starting
further stages, and `make sweep` was still in its 0.25 s sweeps when the
record was written.

| Stage | Result |
|---|---|
| CI test set | passes: lint, client 60, procedure 17, units 32 of 32, top 2,418 checks, client cases 2 of 2, four-state 1 of 1, pack, planted faults 20 of 20 |
| `make model` | 10 passed |
| `make pnr` | seeds 2, 3 and 4 meet every clock, seed 1 misses eth_tx_clk at 119.95 MHz; committed seed 3 meets; 953 crossing paths within bound on seeds 2, 3 and 4; every routed.json and bitstream equal to the run of bb05ad5 (seed 3 bitstream MD5 0ee752c8ede6cd91dfa91cbcd06a4eca) |
| `make coverage` | 98.8 % (3,081 of 3,119 lines), response unit 99.1 % |
| `make netlist` | 187,726 pin comparisons, 0 differences, 28 passed; BUILD_ID 8cb0c658 read over RGMII |
| `make repeat` | failed: the inverted netlist differed in one line outside the 32 INIT values; after the corrected comparison the routes' configurations differ only in the 32 INIT words, but the second routed.json numbers its nets differently |
| `make sweep` | not finished |

    compare_routes: line 26: "$specify$416405": { | "$specify$416409": {
    compare_routes: FAIL 1 lines differ outside the identification LUTs

Cause. The line names a timing arc of `$__ABC9_DELAY`, a black-box model
that synth_ecp5 reads from Yosys' own files. Yosys names such cells from
its global object counter, which counts the temporary cells of every
earlier pass, so the inverted identifier's synthesis, whose passes made four
more temporary objects, numbered the arc differently. The design cells were
equal. The comparison now drops the arcs' running numbers (commit cc06096,
`scripts/compare_routes.py`); on the two netlists of this run it reports
"netlists equal apart from 32 INIT values of 32 identification LUTs", and it
still fails on a netlist with one design cell's type changed. The rest of
`make repeat`, routing seed 3 from both netlists, was run by hand in the
same clone with the corrected comparison (the steps of `flow/pnr.sh
repeat` after the netlist comparison). Both routes meet every clock with
the same figures as `make pnr` seed 3. The first route's routed.json,
configuration and bitstream are equal byte for byte to `make pnr` seed 3.
The second route's configuration equals the first apart from the 32 INIT
words of the identification LUTs, so the identifier moved no cell and no
wire, but its routed.json numbers nextpnr's nets one higher from the first
differing net on, and the comparison fails on that file:

    pnr: routed.json 987d659f03e60446 and 0a860970291bc65f
    compare_routes: line 57: "bits": [ 2169 ] | "bits": [ 2170 ]
    compare_routes: FAIL 681820 lines differ outside the identification LUTs
    config equal apart from 32 INIT words of identification LUTs

The cause is most likely the one name that still differs between the two
netlists, the arc of Yosys' own model, which nextpnr reads and interns
before it numbers the nets. It was not confirmed, and `make repeat` still
fails at this commit. Removing Yosys' black-box models from the netlist
before place and route, or writing the identifier so that no pass creates a
different number of temporary cells, would remove it; neither was tried.

Not run or not finished: `make sweep` (the 0.25 s sweeps, the long
scenarios and the long client cases).
