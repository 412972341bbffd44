# ============================================================================
# weak_sram_clock_buffer.py  Copy of a database with one weak SRAM clock
# ============================================================================
#
# openroad -exit -no_init -python tests/cases/weak_sram_clock_buffer.py SOURCE TARGET PAIR
# PAIR names a table bank, for example chain_slice[0].lane_slice[0].table_bank.

import sys

import odb

source, target, pair = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# The leaf buffer by the pins keeps its place and wires. Only its master
# changes, so the SPEF of the source still annotates the net.
leaf = None
for inst in block.getInsts():
    if inst.getName().replace("\\", "") == f"{pair}.sram_clock_buffer":
        leaf = inst
if leaf is None:
    sys.exit(f"no leaf buffer {pair}.sram_clock_buffer")

weak = database.findMaster("BUFx2_ASAP7_75t_L")
if weak is None or not leaf.swapMaster(weak):
    sys.exit(f"{pair}.sram_clock_buffer cannot take BUFx2_ASAP7_75t_L")

loads = [iterm.getInst().getName().replace("\\", "")
         for iterm in leaf.findITerm("Y").getNet().getITerms()
         if iterm.getInst().getMaster().isBlock()]
if len(loads) != 2:
    sys.exit(f"{pair}.sram_clock_buffer drives {len(loads)} SRAMs")
for name in sorted(loads):
    print(f"{name} clocked by BUFx2_ASAP7_75t_L")

odb.write_db(database, target)
