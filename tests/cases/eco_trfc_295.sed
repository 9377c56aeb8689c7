# TRFC 295 in place of 296 (design review of release 2.2, the row on TRFC) in the patched RTL, model and bench
s/trfc <= 10'd296;/trfc <= 10'd295;/
s/c\.trfc = 296;/c.trfc = 295;/
s/shadow\[12'h034\] = 296;/shadow[12'h034] = 295;/
