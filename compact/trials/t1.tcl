
# ----------------------------------------------------------------------------
# Trial t1: the macro plan of release 1.2 in a narrower, lower core
# ----------------------------------------------------------------------------
# cap_combined stays in R2's east slot, and the corridor beside it narrows
# from 115 to 95 um between the macros. The channels take the heights that
# the route of 1.2 measured.
set target_utilization  0.573
set frozen_core         {2240.16 1379.70}
set east_open_rows      {R1}
set macro_plan {
    cap_module0        RM_IHPSG13_1P_256x64_c2_bm_bist  R1  west   MX
    cap_module4        RM_IHPSG13_1P_256x64_c2_bm_bist  R1  east   MX
    cap_module1        RM_IHPSG13_1P_256x64_c2_bm_bist  R2  west   R0
    cap_module5        RM_IHPSG13_1P_256x64_c2_bm_bist  R2  east   R0
    cap_combined       RM_IHPSG13_1P_256x32_c2_bm_bist  R2  logic  R0
    cap_module2        RM_IHPSG13_1P_256x64_c2_bm_bist  R3  west   MX
    cap_module6        RM_IHPSG13_1P_256x64_c2_bm_bist  R3  east   MX
    cap_module3        RM_IHPSG13_1P_256x64_c2_bm_bist  R4  west   R0
    cap_module7        RM_IHPSG13_1P_256x64_c2_bm_bist  R4  east   R0
    equation_module0   RM_IHPSG13_1P_256x64_c2_bm_bist  R5  west   MX
    equation_module1   RM_IHPSG13_1P_256x64_c2_bm_bist  R5  east   MX
    equation_combiner  RM_IHPSG13_1P_256x64_c2_bm_bist  R6  west   R0
    coefficients       RM_IHPSG13_2P_256x32_c2_bm_bist  R6  east   R0
}
