# Bit table of the metal-only change, written by scripts/eco_table.py from release 2.1's final netlist (make eco-table)
# reset r: _0884_
kind	bit	instance	old	new	leaves	takes	via
register	guard[0]	u_csr/guard[0]$_SDFF_PP0_	0	1	u_csr/_0658_	u_csr/_0682_	u_csr/_1249_ (OR2x2_ASAP7_75t_R)
register	guard[3]	u_csr/guard[3]$_SDFF_PP1_	1	0	u_csr/_0661_	u_csr/_0668_	u_csr/_1235_ (AND2x2_ASAP7_75t_R)
register	guard[4]	u_csr/guard[4]$_SDFF_PP0_	0	1	u_csr/_0662_	u_csr/_0669_	u_csr/_1236_ (OR2x2_ASAP7_75t_R)
register	trp[0]	u_csr/trp[0]$_SDFF_PP1_	1	0	u_csr/_0682_	u_csr/_0658_	u_csr/_1225_ (AND2x2_ASAP7_75t_R)
register	trp[2]	u_csr/trp[2]$_SDFF_PP1_	1	0	u_csr/_0667_	u_csr/_0660_	u_csr/_1227_ (AND2x2_ASAP7_75t_R)
register	trp[3]	u_csr/trp[3]$_SDFF_PP1_	1	0	u_csr/_0661_	u_csr/_0668_	u_csr/_1235_ (AND2x2_ASAP7_75t_R)
register	trp[4]	u_csr/trp[4]$_SDFF_PP0_	0	1	u_csr/_0662_	u_csr/_0669_	u_csr/_1236_ (OR2x2_ASAP7_75t_R)
register	trfc[1]	u_csr/trfc[1]$_SDFF_PP1_	1	0	u_csr/_0666_	u_csr/_0659_	u_csr/_1226_ (AND2x2_ASAP7_75t_R)
register	trfc[4]	u_csr/trfc[4]$_SDFF_PP1_	1	0	u_csr/_0669_	u_csr/_0662_	u_csr/_1229_ (AND2x2_ASAP7_75t_R)
register	trfc[6]	u_csr/trfc[6]$_SDFF_PP1_	1	0	u_csr/_0670_	u_csr/_0664_	u_csr/_1231_ (AND2x2_ASAP7_75t_R)
register	trfc[7]	u_csr/trfc[7]$_SDFF_PP1_	1	0	u_csr/_0671_	u_csr/_0665_	u_csr/_1232_ (AND2x2_ASAP7_75t_R)
register	trfc[8]	u_csr/trfc[8]$_SDFF_PP0_	0	1	u_csr/_0672_	spare	NOR2 of u_csr/_0672_ and _0884_, INV behind it
register	act_gap[0]	u_csr/act_gap[0]$_SDFF_PP1_	1	0	u_csr/_0682_	u_csr/_0658_	u_csr/_1225_ (AND2x2_ASAP7_75t_R)
register	act_gap[1]	u_csr/act_gap[1]$_SDFF_PP0_	0	1	u_csr/_0659_	u_csr/_0666_	u_csr/_1233_ (OR2x2_ASAP7_75t_R)
register	reopen_wait[0]	u_csr/reopen_wait[0]$_SDFF_PP0_	0	1	u_csr/_0658_	u_csr/_0682_	u_csr/_1249_ (OR2x2_ASAP7_75t_R)
register	reopen_wait[2]	u_csr/reopen_wait[2]$_SDFF_PP1_	1	0	u_csr/_0667_	u_csr/_0660_	u_csr/_1227_ (AND2x2_ASAP7_75t_R)
register	reopen_wait[3]	u_csr/reopen_wait[3]$_SDFF_PP1_	1	0	u_csr/_0661_	u_csr/_0668_	u_csr/_1235_ (AND2x2_ASAP7_75t_R)
register	reopen_wait[4]	u_csr/reopen_wait[4]$_SDFF_PP1_	1	0	u_csr/_0669_	u_csr/_0662_	u_csr/_1229_ (AND2x2_ASAP7_75t_R)
register	reopen_wait[5]	u_csr/reopen_wait[5]$_SDFF_PP0_	0	1	u_csr/_0678_	u_csr/_0663_	u_csr/_1230_ (OR2x2_ASAP7_75t_R)
strap	revision[0]	u_csr/u_revision_0	1	0	u_csr/_0412_	u_csr/u_revision_0/tie_low	u_csr/u_revision_0/u_tie_low
strap	revision[1]	u_csr/u_revision_1	0	1	u_csr/_0429_	u_csr/u_revision_1/tie_high	u_csr/u_revision_1/u_tie_high
