Rule count from the first synthesis
===================================

The first synthesis of the whole tile, with the rule count at its planned 4,
gave 71,379 cells and 9,379 um2 (Yosys ``stat``, ASAP7 SS, before scan). The
plan expected 28,000 cells, and the rule count was to be set from 2 to 8 to
come nearest. A second synthesis with ``RULES`` = 2 (a parameter given to
``read_slang`` in a scratch run) gave 65,408 cells and 8,640 um2.

::

    RULES = 4    71379  9378.57 fei_tile
    RULES = 2    65408  8640.00 fei_tile
                 13508  fei_dp_apply     10401 fei_decoder    11201 fei_merge
                  4300  fei_crc (plus ten lane terms of about 590 cells each)

Two rules come nearest the plan, so ``RULES`` is 2. The rule count moves the
size by less than a tenth. The size comes from the data path: ten CRC lane
reductions and the correction steps take about 15,000 cells, and the per-byte
change planning and merge of 528-bit words most of the rest. The later data
path, with the change planning moved into S1 and the merge reduced to the
spilled FCS bytes, synthesizes to 50,111 cells (7,187 um2) at two rules.

The top's own logic synthesizes to 5,625 cells against its planned 10,000,
with the tiles and memories as black boxes. Its port buffers, which come with
placement, bring it to about 14,700.

Not done: no synthesis at 3 or more rules after the data path changed, since
the rule count only moves the size by a few thousand cells.
