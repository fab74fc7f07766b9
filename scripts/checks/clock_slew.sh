#!/bin/sh
# ============================================================================
# clock_slew.sh  Clock-tree slew at every corner and mode
# ============================================================================
# Settings come from the environment (scripts/checks.mk sets them).
set -u

out=$CHECKS_OUT
mkdir -p "$out"

# ---------------------------------------------------------------- SDC scan
# The SDC and every file that it sources are searched for a clock-path
# limit. A source path that can't be resolved here leaves the answer open.
files=""
pending=$SDC_FILES
while [ -n "$pending" ]; do
    set -- $pending
    file=$1
    shift
    pending=$*
    if [ ! -r "$file" ]; then
        echo "clock-slew FAIL cannot read $file"
        exit 1
    fi
    files="$files $file"
    for sourced in $(sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:];]*\).*/\1/p' "$file"); do
        case $sourced in
            *'$'* | *'['*)
                echo "clock-slew FAIL $file sources $sourced, which this check cannot resolve"
                exit 1 ;;
        esac
        case " $files $pending " in
            *" $sourced "*) ;;
            *) pending="$pending $sourced" ;;
        esac
    done
done
if ! grep -n -H -e 'clock_path' $files > "$out/sdc_scan.txt"; then
    echo "clock-slew FAIL no clock-path transition limit to judge: none of$files mentions -clock_path"
    exit 1
fi
echo "clock-path limits in the SDC:"
sed 's/^/  /' "$out/sdc_scan.txt"

# ---------------------------------------------------------------- sessions
# One session for each mode and corner, as sign-off times them, run side
# by side.
pids=""
for mode in $MODES; do
    for entry in $CORNER_LIBS; do
        corner=${entry%%=*}
        spef=$(echo "$CLOCK_SLEW_SPEF" | sed "s/CORNER/$corner/g")
        log=$out/$mode.$corner.log
        SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner CORNER_LIB=${entry#*=} CORNER_SPEF=$spef \
            timeout "$SESSION_TIMEOUT" $OPENROAD -no_splash -exit "$(dirname "$0")/clock_slew.tcl" \
            > "$log" 2>&1 &
        pids="$pids $!:$log"
    done
done

over=0
unfinished=0
measured=0
for item in $pids; do
    pid=${item%%:*}
    log=${item#*:}
    wait "$pid"
    status=$?
    line=$(grep -E '^  [a-z]+ [A-Za-z0-9_]+: ' "$log" | tail -n 1)
    finished=1
    [ -z "$line" ] && finished=0
    [ $status -ne 0 ] && [ "${line#*: FAIL }" = "$line" ] && finished=0
    if [ $finished -eq 0 ]; then
        tail -n 5 "$log"
        echo "  $(basename "$log" .log | tr . ' '): FAIL did not finish (exit $status), see $log"
        unfinished=$((unfinished + 1))
        continue
    fi
    grep -E '^    over ' "$log" | head -n 3
    echo "$line"
    case $line in
        *': FAIL '*) over=$((over + 1)) ;;
        *': ok '*) measured=$((measured + 1)) ;;
    esac
done

if [ $over -gt 0 ] || [ $unfinished -gt 0 ]; then
    echo "clock-slew FAIL $over of $(echo $pids | wc -w) mode and corner pairs over the limit, $unfinished not finished"
    exit 1
fi
if [ $measured -eq 0 ]; then
    echo "clock-slew FAIL no mode sets a clock-path transition limit once the SDC is read"
    exit 1
fi
echo "clock-slew PASS every clock-tree pin within the limit in $measured mode and corner pairs"
