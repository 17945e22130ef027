#!/bin/bash
# Bad cases of check_views.py: each bad model must add values over their tolerance where it differs from the
# hand-off model, and nowhere else. The hand-off model's own result is the reference, so a standing miss of the
# good model (listed in the README) neither hides nor fakes a rejection.
# Usage: check_views_bad.sh VIEW_DIR TIMING_DIR CASE_DIR LOG_DIR
set -u
views=$1 timing=$2 cases=$3 logs=$4
python=${PYTHON_EXE:-python3}
mkdir -p "$cases" "$logs"

over() { grep " over$" "$1" | sort; }

"$python" scripts/check_views.py --views "$views" --timing "$timing" > "$logs/check_views_good.log" 2>&1
for corner in slow typ fast; do
    if ! grep -q "^check_views: $corner: .* arcs of .* judged$" "$logs/check_views_good.log"; then
        tail -3 "$logs/check_views_good.log"
        echo "check-views-bad: FAIL, the hand-off model was not judged at the $corner corner"; exit 1
    fi
done
over "$logs/check_views_good.log" > "$logs/check_views_good.over"

# The slow model with a wrong own pin capacitance of rx_clav, written from the hand-off model
sed -f tests/cases/views_wrong_pin_capacitance.sed "$views/abr_chip_slow.lib" > "$cases/abr_chip_slow_wrong_pin_capacitance.lib"
if cmp -s "$views/abr_chip_slow.lib" "$cases/abr_chip_slow_wrong_pin_capacitance.lib"; then
    echo "check-views-bad: FAIL, tests/cases/views_wrong_pin_capacitance.sed changed nothing"; exit 1
fi

status=0
for case in "views_swapped_corner:^check_views: fast " "views_wrong_pin_capacitance:^check_views: slow  rx_clav "; do
    name=${case%%:*} expected=${case#*:}
    log="$logs/check_views_bad_$name.log"
    if "$python" scripts/check_views.py --views "$views" --timing "$timing" --case "tests/cases/$name.toml" > "$log" 2>&1; then
        echo "check-views-bad: FAIL, $name passed"; status=1; continue
    fi
    over "$log" | comm -13 "$logs/check_views_good.over" - > "$log.new"
    if grep -q "^check_views: FAIL [^0-9]" "$log"; then
        tail -2 "$log"; echo "check-views-bad: FAIL, $name stopped for another reason"; status=1
    elif [ ! -s "$log.new" ]; then
        echo "check-views-bad: FAIL, $name added no value over its tolerance"; status=1
    elif grep -qv "$expected" "$log.new"; then
        grep -v -m 3 "$expected" "$log.new"
        echo "check-views-bad: FAIL, $name was rejected elsewhere too"; status=1
    else
        head -2 "$log.new"
        echo "check-views-bad: $name rejected ($(wc -l < "$log.new") values) where it differs, and nowhere else"
    fi
done
[ $status = 0 ] && echo "check-views-bad: PASS"
exit $status
