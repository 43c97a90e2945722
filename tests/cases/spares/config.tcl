# SPARE CHECK TEST CASE
# Written by write_case.py in this folder.
set macro_halo 1.0
set south_corridor 5.0

# SPARE CELLS
set spare_prefix spare_
set spare_cluster {
  inv   INVx1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  and2  AND2x2_ASAP7_75t_R   1
  ao21  AO21x1_ASAP7_75t_R   1
  oa21  OA21x2_ASAP7_75t_R   1
  xor2  XOR2x2_ASAP7_75t_R   1
  flop  DFFHQNx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
set spare_reach 40.0
set spare_clusters 4
