# repair
# On the layout of the APB request's reset, a buf_1 that timing repair put on scan_en drove 357 fF at the slow corner
# in shift against 300 fF. repair_design in func leaves that net alone, since scan_en is held at 0 there, so the net
# is repaired in shift too, as in the speed grade.
export SHIFT_REPAIR_DESIGN = 1
