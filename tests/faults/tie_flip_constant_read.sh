#!/bin/sh
# deliberate test bug: the read pin of METAL bit 3 in the base netlist is tied
# low instead of to its tielo, so moving the bit to its tiehi cannot set it.
set -e

netlist=build/txcal/7_eco.v
net=$(sed -n 's/.*sg13g2_tielo .*g_metal\[3\][.]u_metal[.]u_lo *( *[.]L_LO( *\([^ )]*\) *)).*/\1/p' $netlist)
test -n "$net" || { echo "tie_flip_constant_read: no tielo of METAL bit 3 in $netlist"; exit 1; }

sed -i "/sg13g2_tielo/!s/([ ]*$net[ ]*)/(1'b0)/" $netlist
test "$(grep -c "($net)" $netlist)" -eq 1 || { echo "tie_flip_constant_read: $net still read in $netlist"; exit 1; }
echo "tie_flip_constant_read: the read pin of $net tied low in $netlist"
