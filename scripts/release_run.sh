#!/bin/bash
# Release run: make signoff from a clean clone of one commit with an empty build folder, and the sign-off command's release run on the same build
# Usage: scripts/release_run.sh COMMIT FOLDER
# FOLDER gets the clone (repo/), its build folder (build/, linked from repo/build) and the logs. The release run starts once make signoff has
# started its own sign-off run, so that both judge the same layout side by side.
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

start=$(date +%s)
make signoff > "$folder/make_signoff.log" 2>&1 &
make_job=$!

# Wait for make signoff's own sign-off run to start, then start the release run beside it
while [ ! -e build/checks/signoff.log ]; do
    if ! kill -0 $make_job 2>/dev/null; then
        break
    fi
    sleep 30
done
release_status=not-run
if [ -e build/checks/signoff.log ]; then
    flow_minutes=$(( ($(date +%s) - start) / 60 ))
    echo "release_run: flow done after $flow_minutes minutes, release run started"
    if signoff run signoff/abr_chip.toml --release -j 6 --out build/signoff_release > "$folder/release.log" 2>&1; then
        release_status=0
    else
        release_status=$?
    fi
fi

make_status=0
wait $make_job || make_status=$?
minutes=$(( ($(date +%s) - start) / 60 ))
echo "release_run: make signoff exit $make_status after $minutes minutes"
echo "release_run: make signoff's sign-off run: $(tail -1 build/checks/signoff.log 2>/dev/null || echo 'no log')"
echo "release_run: release run exit $release_status: $(tail -1 "$folder/release.log" 2>/dev/null || echo 'no log')"
grep "^signoff: " "$folder/make_signoff.log" || true
if [ "$make_status" != 0 ]; then
    exit "$make_status"
fi
