#!/bin/sh
# ============================================================================
# run_formal.sh  Mutant survivors proved against the RTL
# ============================================================================
# Run from the top of the repository. Each mutant copy is written under
# build/formal, so the RTL itself is never changed. A miter starts from all
# zeros, takes every input freely in every cycle, including the reset pin
# and the clock, and is proved with ABC. Scan mode and the clock gates'
# test pins are held at 0. Every broken copy must be found
# different, or the proof method is broken.

root=$(pwd)
out=$root/build/formal
status=0
mkdir -p $out

for tool in yosys yosys-abc; do
    if ! command -v $tool > /dev/null; then
        echo "FORMAL FAIL: $tool not found"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Mutant copies
# ----------------------------------------------------------------------------
# lost_reset NAME REGISTER RESET_VALUE NEXT_VALUE
lost_reset() {
    mkdir -p $out/$1
    sed -e 's/^module ce_residual (/module ce_residual_mutant (/' \
        -e "/^ *$2 *<= $3;\$/d" \
        -e "s/^\\( *\\)$2 *<= $4;\$//" \
        -e "s/^endmodule/    always @(posedge clk) $2 <= $4;\\nendmodule/" \
        rtl/ce_residual.v > $out/$1/ce_residual_mutant.v
    if [ $(grep -c "$2 *<=" $out/$1/ce_residual_mutant.v) -ne 1 ] ||
       ! grep -q "always @(posedge clk) $2 <=" $out/$1/ce_residual_mutant.v; then
        echo "FORMAL FAIL $1: the mutation of $2 did not apply"
        status=1
    fi
}

lost_reset last3 last_3 "1'b0" "last_2"
lost_reset delay lfsr_delay "8'd0" "seeding ? seed_delay : 8'd0"

mkdir -p $out/stuck3
sed -e 's/^module ce_residual (/module ce_residual_mutant (/' \
    -e "s/^\\( *\\)last_3      <= last_2;\$/\\1last_3      <= 1'b0;/" \
    rtl/ce_residual.v > $out/stuck3/ce_residual_mutant.v

# mutate NAME MODULE CHANGED_LINES SED_OPTIONS...
# The copy is module MODULE_mutant, and exactly CHANGED_LINES lines other
# than the module line must differ from the RTL.
mutate() {
    mkdir -p $out/$1
    copy=$out/$1/$2_mutant.v
    source=rtl/$2.v
    lines=$3
    shift 3
    sed -e "s/^module $(basename $source .v) /module $(basename $source .v)_mutant /" "$@" $source > $copy
    if [ $(diff $source $copy | grep -c '^>') -ne $((lines + 1)) ]; then
        echo "FORMAL FAIL: the mutation of $copy did not apply"
        status=1
    fi
}

# Q write window of the solver, survivor 24, and a window one cycle short
mutate cnt298 ce_cg_solver 1 -e "s/(cnt >= 9'd66) & (cnt < 9'd298) & (q_write_pos/(cnt >= 9'd66) \\& 1'b1 \\& (q_write_pos/"
mutate cnt297 ce_cg_solver 1 -e "s/(cnt >= 9'd66) & (cnt < 9'd298) & (q_write_pos/(cnt >= 9'd66) \\& (cnt < 9'd297) \\& (q_write_pos/"

# Chip vector gate, survivor 8, and the same fault on the chip register gate
mutate vecsce ce_chip_store 1 -e "/u_vec_gate (\$/,/);/ s/\\.scan_en (scan_en)/.scan_en (1'b1)/"
mutate chipsce ce_chip_store 1 -e "/u_chip_gate (\$/,/);/ s/\\.scan_en (scan_en)/.scan_en (1'b1)/"
mutate vecgap ce_chip_store 1 -e "/u_vec_gate (\$/,/);/ s/\\.scan_en (scan_en)/.scan_en (1'b1)/"

# Top-K valid flags, survivor 27, and flags that are never cleared
mutate novalid ce_topk 2 \
    -e 's/^    always @(posedge clk or negedge rst_n) begin$/    always @(posedge clk) begin/' \
    -e '/^        if (!rst_n)$/{N;d;}' \
    -e 's/^        else if (clear)$/        if (clear)/'
mutate noclear ce_topk 2 \
    -e 's/^    always @(posedge clk or negedge rst_n) begin$/    always @(posedge clk) begin/' \
    -e '/^        if (!rst_n)$/{N;d;}' \
    -e "s/^        else if (clear)\$/        if (1'b0)/"

# Bank 0's counting flag, survivor 19, seen as 1 by its clock gate, and the
# same fault with a count that is not cleared when its window completes
counting_stuck="s/^\\( *\\.enable  (starting | ending | \\)counting),\$/\\1(counting | (b == 0))),/"
mutate counting ce_sequencer 1 -e "$counting_stuck"
mutate countgap ce_sequencer 1 -e "$counting_stuck"
mutate countclr ce_sequencer 2 \
    -e "$counting_stuck" \
    -e "s/^\\( *\\)if (starting)\$/\\1if (starting \\& (b != 0))/"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# prove NAME EXPECTED TOP DEFINES FILES [CHECKS [CUTS [FREE_INIT [ENGINE]]]]
# CHECKS run on the RTL modules before flattening, CUTS after it.
# FREE_INIT names registers that start from any value. ENGINE pdr takes
# the miter straight to property directed reachability.
prove() {
    name=$1
    expected=$2
    dir=$out/$name
    rm -f $dir/verdict
    keep=""
    if [ -n "$8" ]; then
        keep="w:* $8 %d"
    fi
    cat > $dir/miter.ys <<YS
read -formal $4 tests/formal/cells.v rtl/ce_reset_sync.v rtl/ce_clock_gate.v $5 $dir/*_mutant.v tests/formal/$3.sv
prep -top $3
$6
flatten
$7
setundef -init -zero $keep
clk2fflogic
setundef -undriven -anyseq
opt -fast
chformal -remove -cover
async2sync
dffunmap
techmap
opt -fast
setundef -undriven -anyseq
abc -g AND
opt_clean
write_aiger -zinit $dir/miter.aig
YS
    if ! timeout 600 yosys -q -l $dir/yosys.log $dir/miter.ys > /dev/null 2>&1; then
        echo "  $name: the miter was not built, see $dir/yosys.log" > $dir/verdict
        return
    fi

    # A miter that dprove leaves open is written out reduced (sm01.aig),
    # and exact reachability on BDDs then settles the small ones.
    rm -f $dir/sm01.aig
    if [ "$9" = pdr ]; then
        (cd $dir && timeout 900 yosys-abc -c "read_aiger miter.aig; strash; &get; &scl; &put; pdr -T 800" > abc.log 2>&1)
    else
        (cd $dir && timeout 600 yosys-abc -c "read_aiger miter.aig; strash; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500" > abc.log 2>&1)
    fi
    if grep -qi 'UNDECIDED' $dir/abc.log && [ -f $dir/sm01.aig ]; then
        (cd $dir && timeout 600 yosys-abc -c "read_aiger sm01.aig; reach -F 100000 -B 5000000 -T 500" > reach.log 2>&1)
        cat $dir/reach.log >> $dir/abc.log
    fi
    if grep -q 'Networks are equivalent\|The miter is proved unreachable\|^Property proved' $dir/abc.log; then
        result=equal
    elif grep -qi 'Networks are not equivalent\|was asserted in frame' $dir/abc.log; then
        result=different
    else
        result=undecided
    fi
    if [ "$result" = "$expected" ]; then
        echo "  $name: $result, as expected" > $dir/verdict
    else
        echo "  $name: $result, $expected expected, see $dir/abc.log" > $dir/verdict
    fi
}

residual="rtl/ce_chip_store.v rtl/ce_residual.v"
solver="rtl/ce_cg_divider.v rtl/ce_cg_solver.v"

# The solver's datapath is cut at q_word and x_new, the only data that
# reach the ports whose logic reads q_write, and both copies share the cut
# values. The checks confirm that no mutated logic drives that data.
solver_checks="select -assert-any ce_cg_solver/w:q_write
select -assert-none ce_cg_solver/w:q_word ce_cg_solver/w:x_new %u %ci* ce_cg_solver/w:q_write %i"
solver_cuts="cutpoint w:u_orig.q_word w:u_orig.x_new
cd solver_miter
connect -set \\u_mut.q_word \\u_orig.q_word
connect -set \\u_mut.x_new \\u_orig.x_new
cd .."

proofs="last3 delay stuck3 cnt298 cnt297 vecsce chipsce vecgap novalid noclear
        counting countgap countclr"

prove last3 equal residual_miter "-D LAST3" "$residual" &
prove delay equal residual_miter "" "$residual" &
prove stuck3 different residual_miter "-D LAST3" "$residual" &
prove cnt298 equal solver_miter "" "$solver" "$solver_checks" "$solver_cuts" &
wait
prove cnt297 different solver_miter "" "$solver" "$solver_checks" "$solver_cuts" &
prove vecsce equal chip_store_miter "" rtl/ce_chip_store.v &
prove chipsce different chip_store_miter "" rtl/ce_chip_store.v &
prove vecgap different chip_store_miter "-D NO_RULE" rtl/ce_chip_store.v &
wait
prove novalid equal topk_miter "" rtl/ce_topk.v "" "" "w:u_mut.entry_valid" pdr &
prove noclear different topk_miter "" rtl/ce_topk.v "" "" "w:u_mut.entry_valid" pdr &
wait
prove counting equal sequencer_miter "" rtl/ce_sequencer.v &
prove countgap different sequencer_miter "-D NO_RULE" rtl/ce_sequencer.v &
prove countclr different sequencer_miter "" rtl/ce_sequencer.v &
wait

passed=0
count=0
for name in $proofs; do
    count=$((count + 1))
    if [ -f $out/$name/verdict ]; then
        cat $out/$name/verdict
    else
        echo "  $name: no verdict"
    fi
    if grep -q 'as expected$' $out/$name/verdict 2> /dev/null; then
        passed=$((passed + 1))
    else
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "FORMAL PASS $passed of $count proofs as expected"
else
    echo "FORMAL FAIL $passed of $count proofs as expected"
fi
exit $status
