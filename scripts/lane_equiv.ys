# READ
read_verilog -formal -sv gold_prime.v
rename jd_mac_lane gold
read_verilog -formal -sv lane.v
rename jd_mac_lane gate
proc
chformal -remove
flatten
async2sync
dffunmap
opt_clean
stat gold gate

# OPERAND REGISTERS
# Wires of equal name are matched, so the digit and copy wires of gold' pair with the digit and copy registers.
equiv_make gold gate equiv
hierarchy -top equiv
select -set operands w:a_re w:a_re_ri w:a_im w:a_im_ir w:b_re_digits w:b_re_digits_ir w:b_im_digits w:b_im_digits_ri %u %u %u %u %u %u %u %ci1:+$equiv[Y] t:$equiv %i
select -assert-count 160 @operands
equiv_simple -seq 2 @operands
equiv_status -assert @operands

# The proven operands are joined, so both copies of each product read the same nets and merge.
equiv_remove @operands
opt_merge
opt_clean

# REST OF THE LANE
equiv_simple -seq 2
equiv_induct -seq 1
tee -o unproven.txt equiv_status
equiv_status -assert
