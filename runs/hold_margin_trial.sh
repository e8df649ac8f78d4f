#!/bin/sh
# The derivative laid out in a scratch clone with another hold repair margin
# usage: runs/hold_margin_trial.sh SCRATCH BUILD MARGIN [THREADS] [TARGET]
#
# SCRATCH is a new clone of this repository at its checked-out commit, with
# its build link on BUILD, an empty folder of its own. Only the clone's
# flow/outline.tcl is changed: the compact outline's hold_margin becomes
# MARGIN (ps). make then runs TARGET (default route, the last stage that
# repairs hold) with OUTLINE=compact.
set -eu

if [ $# -lt 3 ]; then
  echo "usage: $0 SCRATCH BUILD MARGIN [THREADS] [TARGET]" >&2
  exit 2
fi
scratch=$1
build=$2
margin=$3
threads=${4:-3}
target=${5:-route}
repository=$(git rev-parse --show-toplevel)
commit=$(git -C "$repository" rev-parse HEAD)

if [ -e "$scratch" ]; then
  echo "$scratch exists; the trial needs a new clone" >&2
  exit 1
fi
if [ -e "$build" ] && [ -n "$(ls -A "$build")" ]; then
  echo "$build is not empty" >&2
  exit 1
fi

git clone --quiet "$repository" "$scratch"
git -C "$scratch" checkout --quiet --detach "$commit"
mkdir -p "$build"
ln -s "$build" "$scratch/build"

# margin of the compact entry alone
outline=$scratch/flow/outline.tcl
sed -i '/^  compact {$/,/^  }$/ s/^    hold_margin [0-9.]*$/    hold_margin '"$margin"'/' "$outline"
applied=$(sed -n '/^  compact {$/,/^  }$/ p' "$outline" | grep -c "^    hold_margin $margin\$" || true)
if [ "$applied" != 1 ] || ! git -C "$scratch" diff --quiet -- ':!flow/outline.tcl'; then
  echo "hold margin $margin not applied to the compact outline alone" >&2
  exit 1
fi
echo "scratch $scratch at $commit, build $build, compact hold_margin $margin:"
git -C "$scratch" diff --stat

cd "$scratch"
make "$target" OUTLINE=compact THREADS="$threads"
