Cell counts by kind
===================

The placed cells of every level, counted by ``scripts/cell_kinds.tcl`` on
the databases named in each column. Clock, repair, hold and feed-through
buffers are told apart by the names the flow gives them, every other cell by
its master. Fill and the macros are left out of the totals. Areas are in um2.

======================  ================  ================  ================
Kind                    Front end         Scorer            Top
                        (fe-18, final)    (scorer-10,       (top-37, final)
                                          final)
======================  ================  ================  ================
logic                   26,759 / 2,927    14,677 / 1,581    28,964 / 3,172
flops                   4,945 / 1,803     3,673 / 1,339     5,373 / 1,959
clock gates             47 / 13           59 / 16           401 / 123
clock buffers           784 / 153         656 / 126         311 / 57
repair buffers          2,329 / 220       945 / 97          3,337 / 363
hold buffers            4,766 / 485       3,220 / 329       5,329 / 544
feed-through buffers    1,525 / 222       none              none
ties                    18 / 1            36 / 2            723 / 32
taps                    2,528 / 74        1,666 / 49        2,363 / 69
total, fill aside       43,701 / 5,897    24,932 / 3,538    46,801 / 6,318
======================  ================  ================  ================

Synthesis gave 33,668 cells for the front end, 19,594 for the scorer and
37,677 for the top (with the copies of the address generator's registers and
of the core reset). The specification's estimates were 21,000, 19,000 and
13,000, and sign-off's size bar is twice each, so the front end (42,000) and
the scorer (38,000) are within it and the top (26,000) is not. Sign-off's
size check, which counts logic cells with buffers and ties aside, passed on
the top's runs top-35 to top-37 all the same, so the top's pending row for
it is gone. The top's column is now top-37's final database (top-27's tree
stage before), with 4,821 more fill and decap cells in the tie strips of the
committed flow not yet counted in a routed run.

The top's estimate counted the four gathers at about 2,400 cells and the
twelve squarers at about 700. It left out the register file and the AXI
slave (about 1,500 registers of configuration and shadow state with their
decoders), the address generator, the slot controller with its four
configuration derivations, and the performance counters, and the
synthesized squarers and gathers came out larger (about 5,300 XOR and XNOR
cells and 2,000 majority cells in the adders). About 3,200 of the 37,677
cells are buffers that synthesis left on fanout nets, and 3,100 inverters.
A corrected estimate for the top is about 38,000 synthesized cells, which
puts sign-off's bar at 76,000; the locked limit of 26,000 is kept, and the
miss is on a pending row. Nothing was cut or padded to move the count.

Hold buffers are about a tenth of every level. At the top most of them sit
on scan links between neighbouring flops, where no logic lies between Q and
SI, so any positive skew needs a buffer; the tree stage's hold profile of
top-28 found 4,176 endpoints below the 20 ps margin, 2,374 of them within
the gathers and the register file.
