P01: top floorplan and first global placement
=============================================

The first top floorplan followed the plan's arrangement with 80 um channels
between each tile and its sector macros. The top's own cells came to 0.57 mm2
from synthesis (0.657 mm2 placed, with the tie cells of the registers that have
no reset), against the plan's 0.24 mm2, and the utilization of the rows left by
the macros, tiles and halos was 58%. The channels were widened to 98 um, which
gives 46.7% at the same 4:1 outline (4732.56 x 1183.14 um).

Global placement and a trial global route then gave::

    worst slack max -2.89   tns max -84.54   worst slack min -0.77
    u_llr_format.product_1[5][32]   required 8.04  actual 10.93  slack -2.89
    u_sector_table.table_read_data[57] (crossing bound)       slack -0.85
    9.2% of the die over routing capacity, up to 346% at (3389.4, 982.8) um

The LLR difference times the scale took a whole 17 x 16 multiply in stage e19;
the ring read result selected its macro with a ring-domain register across the
die; the hot spots were where the ends meet the middle (side merges) and the
channel mouths. The RTL fixes and the congestion work follow in the next runs.
