# loads of each local reset register's net at 16 slices: its reset pins and
# clock-gate enables, as the specification states them
set local_reset_loads {
  u_reset_lanes01 32
  u_reset_lanes23 32
  u_reset_lanes45 32
  u_reset_lanes67 32
  u_reset_pairing 200
  u_reset_allocator 258
  u_reset_curve 366
  {g_reset_slices\[0\].u_reset} 321
  {g_reset_slices\[1\].u_reset} 308
  {g_reset_slices\[2\].u_reset} 308
  {g_reset_slices\[3\].u_reset} 308
}
