#!/usr/bin/env bash
# Difference from the current layout scripts back to a release's, or the hashes of the release's
set -euo pipefail

what=$1
commit=$2
case $what in
    patch)
        echo "Layout scripts of the release at commit $commit, from the current ones; written by scripts/flow_release.sh patch $commit"
        echo
        # Only the scripts that the release has, since the recovery copies those alone
        git diff -R "$commit" -- $(git ls-tree -r --name-only "$commit" flow)
        ;;
    manifest)
        echo "# Layout scripts of the release at commit $commit, written by scripts/flow_release.sh manifest $commit"
        for path in $(git ls-tree -r --name-only "$commit" flow); do
            echo "$(git show "$commit:$path" | sha256sum | cut -d' ' -f1)  $path"
        done
        ;;
    *)
        echo "usage: scripts/flow_release.sh patch|manifest COMMIT" >&2
        exit 2
        ;;
esac
