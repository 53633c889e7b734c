# Count bit, its register in the count netlist and the spare flop of the east strip that takes it
# Bit i takes the flop of east group 40 - i (Lodos-TU specification, section "Update count").
0 u_east_merge.update_count[0] spare_east40_0_SDFHx1
1 u_east_merge.update_count[1] spare_east39_0_SDFHx1
2 u_east_merge.update_count[2] spare_east38_0_SDFHx1
3 u_east_merge.update_count[3] spare_east37_0_SDFHx1
4 u_east_merge.update_count[4] spare_east36_0_SDFHx1
5 u_east_merge.update_count[5] spare_east35_0_SDFHx1
6 u_east_merge.update_count[6] spare_east34_0_SDFHx1
7 u_east_merge.update_count[7] spare_east33_0_SDFHx1
8 u_east_merge.update_count[8] spare_east32_0_SDFHx1
9 u_east_merge.update_count[9] spare_east31_0_SDFHx1
10 u_east_merge.update_count[10] spare_east30_0_SDFHx1
11 u_east_merge.update_count[11] spare_east29_0_SDFHx1
12 u_east_merge.update_count[12] spare_east28_0_SDFHx1
13 u_east_merge.update_count[13] spare_east27_0_SDFHx1
14 u_east_merge.update_count[14] spare_east26_0_SDFHx1
15 u_east_merge.update_count[15] spare_east25_0_SDFHx1
