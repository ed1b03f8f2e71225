# B0 scan shift mode

source constraints/shift.sdc
source constraints/b0/limits.sdc
