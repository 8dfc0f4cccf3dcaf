# GOLD
script gold_read.ys
hierarchy -check -top jd_top
proc
chformal -remove
script keep.ys
flatten
script cut.ys
opt
rename jd_top gold
design -stash gold

# GATE
script gate_read.ys
hierarchy -check -top jd_top
proc
chformal -remove
script keep.ys
flatten
script cut.ys
cd jd_top
script gate_tie.ys
cd ..
opt
rename jd_top gate
design -stash gate

# PRODUCT
design -copy-from gold -as gold gold
design -copy-from gold =RM_IHPSG13_1P_512x32_c2_bm_bist =RM_IHPSG13_2P_512x32_c2_bm_bist =sg13g2_slgcp_1
design -copy-from gate -as gate gate

# The macros and the clock-gate cells are cut out. Their outputs become inputs shared by both copies and
# their inputs become compared outputs, so equal pins at every edge keep the macros' contents equal.
expose -evert gold/t:RM_IHPSG13_* gold/t:sg13g2_slgcp_1 gate/t:RM_IHPSG13_* gate/t:sg13g2_slgcp_1
script evert.ys
async2sync

# Enables become multiplexers before the registers, so that a register's hold value is the matched signal.
dffunmap
opt_clean
stat gold gate

# REGISTER CORRESPONDENCE
# Signals of equal name are matched, the rest of the revision is free, and each match must hold one edge
# after every matched signal held.
equiv_make -blacklist blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 2
equiv_induct -seq 1
tee -o unproven.txt equiv_status
equiv_status -assert
