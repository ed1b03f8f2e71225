# B0 functional mode

source constraints/func.sdc
source constraints/b0/limits.sdc
