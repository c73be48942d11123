#!/usr/bin/env bash
# Release netlist comparison
set -uo pipefail
cd "$(dirname "$0")/.."

release=${1:?usage: compare_release.sh COMMIT THREADS BUILD_ROOT}
threads=${2:?usage: compare_release.sh COMMIT THREADS BUILD_ROOT}
root=${3:?usage: compare_release.sh COMMIT THREADS BUILD_ROOT}
work=$root/release-compare
tree=$work/tree-$release
current=$work/current

fail() {
    echo "compare-release: FAIL $1"
    exit 1
}

# Count the cell instances of a netlist, memories included
cells() {
    grep -cE '^  [A-Za-z_][A-Za-z0-9_]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) +\($' "$1"
}

# List each cell type with its count
masters() {
    grep -E '^  [A-Za-z_][A-Za-z0-9_]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) +\($' "$1" | awk '{print $1}' | sort | uniq -c
}

commit=$(git rev-parse --verify --quiet "$release^{commit}") || fail "no commit $release"
mkdir -p "$work"

# Start from a fresh worktree of the release
if [ -e "$tree" ]; then
    git worktree remove --force "$tree" 2>/dev/null || rm -rf "$tree"
    git worktree prune
fi
echo "compare-release: checking out $release (${commit:0:12}) into $tree"
git worktree add --detach --quiet "$tree" "$commit" || fail "cannot check out $release into $tree"
trap 'git worktree remove --force "$tree" && echo "compare-release: removed $tree"' EXIT

# Synthesize the release with its own make
# The release commits took LANES from make, and cse is built at 16 lanes.
echo "compare-release: synthesis of $release, THREADS=$threads"
start=$SECONDS
(cd "$tree" && make --no-print-directory synth LANES=16 THREADS="$threads") > "$work/release.log" 2>&1 \
    || { tail -n 20 "$work/release.log"; fail "synthesis of $release failed, log $work/release.log"; }
found=$(cd "$tree" && find build -path '*synth/cse_top.v' -type f)
[ "$(wc -w <<<"$found")" -eq 1 ] || fail "the release build holds no single cse_top.v: '$found'"
cp "$tree/$found" "$work/release-$release.v"
echo "compare-release: $release synthesized in $((SECONDS - start)) s"

# Synthesize the current tree in a build folder of its own
echo "compare-release: synthesis of the current tree, THREADS=$threads"
start=$SECONDS
rm -rf "$current"
make --no-print-directory synth BLOCK=cse BUILD="$current" THREADS="$threads" > "$work/current.log" 2>&1 \
    || { tail -n 20 "$work/current.log"; fail "synthesis of the current tree failed, log $work/current.log"; }
[ -s "$current/synth/cse_top.v" ] || fail "the current build wrote no $current/synth/cse_top.v"
echo "compare-release: current tree synthesized in $((SECONDS - start)) s"

# Compare the two netlists byte for byte
old=$work/release-$release.v
new=$current/synth/cse_top.v
old_sum=$(sha256sum "$old" | cut -d ' ' -f 1)
new_sum=$(sha256sum "$new" | cut -d ' ' -f 1)
echo "compare-release: release $release  sha256 $old_sum  $(cells "$old") cells  $old"
echo "compare-release: current tree  sha256 $new_sum  $(cells "$new") cells  $new"
if cmp -s "$old" "$new"; then
    echo "compare-release: PASS the netlists are byte-identical"
    exit 0
fi

# Show where they part
echo "compare-release: $(cmp "$old" "$new" 2>&1 | head -n 1)"
echo "compare-release: cell types whose count differs most (release, current):"
join -1 2 -2 2 -a 1 -a 2 -e 0 -o 0,1.1,2.1 <(masters "$old" | sort -k 2) <(masters "$new" | sort -k 2) \
    | awk '$2 != $3 {change = $3 - $2; printf "%d\t  %-28s %7d %7d %+7d\n", change < 0 ? -change : change, $1, $2, $3, change}' \
    | sort -k 1,1nr -k 2,2 | head -n 10 | cut -f 2-
fail "the current netlist differs from release $release"
