#!/bin/bash
# Release run: make signoff from a clean clone of one commit with an empty build folder, and the sign-off command's release run on the same build
# Usage: scripts/release_run.sh COMMIT FOLDER
# FOLDER gets the clone (repo/), its build folder (build/, linked from repo/build) and the logs. The release run starts after make signoff
# has ended, so that each has the cores to itself and its time is its own.
set -euo pipefail

commit=${1:?usage: release_run.sh COMMIT FOLDER}
folder=${2:?usage: release_run.sh COMMIT FOLDER}
source_repo=$(git rev-parse --show-toplevel)

if [ -e "$folder" ]; then
    echo "release_run: FAIL $folder exists; give an empty place" >&2
    exit 1
fi
mkdir -p "$folder/build"
folder=$(cd "$folder" && pwd)
git clone -q "$source_repo" "$folder/repo"
cd "$folder/repo"
git checkout -q "$commit"
ln -s "$folder/build" build
echo "release_run: commit $(git rev-parse HEAD), build folder $folder/build"

target=signoff layout=build/flow checks=build/checks config=signoff/abr_chip.toml
stages="synth.v floorplan.odb pdn.odb place.odb cts.odb grt.odb route.odb eco.odb widen.odb final.odb final.gds views/abr_chip_fast.lib"

# With BESIDE=1 the release run starts beside make signoff's sign-off command, once that has started, so that both end within one session
release_beside() {
    while [ ! -e "$checks/signoff.log" ]; do
        sleep 30
    done
    local begin=$(date +%s) status=0
    signoff run $config --release -j 6 --out build/signoff_release > "$folder/release.log" 2>&1 || status=$?
    echo "release_run: release run beside make signoff took $(( ($(date +%s) - begin) / 60 )) minutes, exit $status" > "$folder/release.status"
}
beside_pid=
if [ "${BESIDE:-0}" = 1 ]; then
    release_beside &
    beside_pid=$!
fi

start=$(date +%s)
make_status=0
make $target > "$folder/make_signoff.log" 2>&1 || make_status=$?
minutes=$(( ($(date +%s) - start) / 60 ))
echo "release_run: make signoff exit $make_status after $minutes minutes"
echo "release_run: make signoff's sign-off run: $(tail -1 $checks/signoff.log 2>/dev/null || echo 'no log')"
grep "^signoff: " "$folder/make_signoff.log" || true

# Give each stage's minutes, from the clone's start to each stage's last output, and the sign-off from the views to the end of make signoff
end=$(date +%s)
previous=$start
for stage in $stages; do
    if [ -e "$layout/$stage" ]; then
        stamp=$(stat -c %Y "$layout/$stage")
        echo "release_run: stage $(basename "${stage%%.*}") $(( (stamp - previous + 30) / 60 )) minutes"
        previous=$stamp
    else
        echo "release_run: stage $(basename "${stage%%.*}") has no output"
    fi
done
echo "release_run: stage signoff $(( (end - previous + 30) / 60 )) minutes"

release_status=not-run
if [ -n "$beside_pid" ]; then
    wait "$beside_pid" || true
    cat "$folder/release.status" 2>/dev/null || echo "release_run: the release run beside make signoff did not start"
    release_status=beside
elif [ -e $layout/final.gds ]; then
    release_start=$(date +%s)
    if signoff run $config --release -j 12 --out build/signoff_release > "$folder/release.log" 2>&1; then
        release_status=0
    else
        release_status=$?
    fi
    echo "release_run: release run took $(( ($(date +%s) - release_start) / 60 )) minutes"
fi
echo "release_run: release run exit $release_status: $(tail -1 "$folder/release.log" 2>/dev/null || echo 'no log')"
if [ "$make_status" != 0 ]; then
    exit "$make_status"
fi
