#!/bin/sh
# ============================================================================
# run_formal.sh  Lost-reset mutants of the residual unit against the RTL
# ============================================================================
# Run from the top of the repository. Each mutant copy of ce_residual is
# written under build/formal, so the RTL itself is never changed. The miter
# starts from all zeros, takes every input freely in every cycle, including
# the reset pin and the clock, and is proved with signal correspondence.
# Scan mode and the clock gates' test pins are held at 0.
# The stuck control must be found different, or the proof method is broken.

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

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# prove NAME DEFINE EXPECTED
prove() {
    cat > $out/$1/miter.ys <<YS
read -formal $2 tests/formal/cells.v rtl/ce_clock_gate.v rtl/ce_reset_sync.v rtl/ce_chip_store.v rtl/ce_residual.v $out/$1/ce_residual_mutant.v tests/formal/residual_miter.sv
prep -top residual_miter
flatten
setundef -init -zero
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
write_aiger -zinit $out/$1/miter.aig
YS
    if ! timeout 600 yosys -q -l $out/$1/yosys.log $out/$1/miter.ys > /dev/null 2>&1; then
        echo "FORMAL FAIL $1: the miter was not built, see $out/$1/yosys.log"
        status=1
        return
    fi
    timeout 600 yosys-abc -c "read_aiger $out/$1/miter.aig; strash; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500" > $out/$1/abc.log 2>&1
    if grep -q 'Networks are equivalent' $out/$1/abc.log; then
        result=equal
    elif grep -q 'NOT EQUIVALENT' $out/$1/abc.log; then
        result=different
    else
        result="undecided"
    fi
    if [ "$result" = "$3" ]; then
        echo "  $1: $result, as expected"
        passed=$((passed + 1))
    else
        echo "  $1: $result, $3 expected, see $out/$1/abc.log"
        status=1
    fi
}

passed=0

prove last3 "-D LAST3" equal
prove delay "" equal
prove stuck3 "-D LAST3" different

if [ $status -eq 0 ]; then
    echo "FORMAL PASS $passed of 3 proofs as expected"
else
    echo "FORMAL FAIL $passed of 3 proofs as expected"
fi
exit $status
