#!/usr/bin/env bash
# Stage stamps
set -euo pipefail
shopt -s nullglob inherit_errexit

usage() {
    cat >&2 <<'EOF'
usage: scripts/stamp.sh begin STAMP_DIR STAGE [--after STAGE...] [--set NAME=VALUE...]
                        [--files PATH...] [--results PATH...] [--outputs PATTERN...]
       scripts/stamp.sh record STAMP_DIR STAGE
EOF
    exit 2
}

fail() {
    echo "stamp: FAIL: $stage: $*" >&2
    exit 1
}

[ $# -ge 3 ] || usage
action=$1
dir=$2
stage=$3
shift 3
stamp=$dir/$stage.stamp
wanted=$dir/$stage.new
build=$(dirname "$dir")

# Hash a text, a file or a folder
text_hash() {
    local digest
    digest=$(printf '%s' "$1" | sha256sum)
    echo "${digest%% *}"
}

file_hash() {
    local digest
    digest=$(sha256sum < "$1") || fail "input $1 can't be read"
    echo "${digest%% *}"
}

folder_hash() {
    local listing digest
    # Follow links, so that a kit library linked to another version is hashed
    # by its content and a broken link stops the hash. Leave out Python's
    # byte-code caches, which a run of the kit's own scripts can write.
    listing=$(cd "$1" && find -L . ! -type d ! -path '*/__pycache__/*' -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum) \
        || fail "input folder $1 can't be read"
    [ -n "$listing" ] || fail "input folder $1 holds no file"
    digest=$(printf '%s\n' "$listing" | sha256sum)
    echo "${digest%% *}"
}

# Write the wanted stamp, one line an input
write_manifest() {
    local previous setting name value path digest
    for previous in "${after[@]}"; do
        [ -f "$dir/$previous.stamp" ] || fail "stage $previous before it has no stamp"
        digest=$(file_hash "$dir/$previous.stamp")
        echo "$digest  stage $previous"
    done
    for setting in "${settings[@]}"; do
        name=${setting%%=*}
        value=${setting#*=}
        [[ $setting == *=* && -n $name ]] || fail "setting '$setting' is not NAME=VALUE"
        [ -n "$value" ] || fail "setting $name is empty"
        digest=$(text_hash "$value")
        echo "$digest  set $name"
    done
    for path in "${files[@]}"; do
        if [ -d "$path" ]; then
            digest=$(folder_hash "$path")
            echo "$digest  folder $path"
        elif [ -f "$path" ]; then
            digest=$(file_hash "$path")
            echo "$digest  file $path"
        else
            fail "input $path is missing"
        fi
    done
}

# Refuse a result or output outside the build folder, so that a pattern that
# lost its variable can't remove part of the checkout or the kit.
inside_build() {
    [[ $1 == "$build"/* && $1 != *..* ]] || fail "$1 is outside $build"
}

# Drop the stamps of later stages
drop_later() {
    local later name
    for later in "$dir"/*.stamp; do
        [ -f "$later" ] || continue
        if grep -q -- "  stage $1\$" "$later"; then
            name=$(basename "$later" .stamp)
            rm -f "$later"
            echo "flow: $name must run again after $1"
            drop_later "$name"
        fi
    done
}

# Decide whether a stage runs
begin() {
    after=() settings=() files=() results=() outputs=()
    local option="" word
    for word in "$@"; do
        case $word in
            --after|--set|--files|--results|--outputs) option=$word; continue ;;
        esac
        case $option in
            --after) after+=("$word") ;;
            --set) settings+=("$word") ;;
            --files) files+=("$word") ;;
            --results) results+=("$word") ;;
            --outputs) outputs+=("$word") ;;
            *) usage ;;
        esac
    done
    [ ${#settings[@]} -gt 0 ] || [ ${#files[@]} -gt 0 ] || fail "no inputs given"

    local path pattern reason="" changed
    for path in "${results[@]}"; do inside_build "$path"; done
    for pattern in "${outputs[@]}"; do inside_build "$pattern"; done

    mkdir -p "$dir"
    trap 'rm -f "$wanted.tmp"' EXIT
    write_manifest > "$wanted.tmp"

    # Compare with the last stamp, then look for the results
    if [ ! -f "$stamp" ]; then
        reason="no stamp"
    elif ! cmp -s "$stamp" "$wanted.tmp"; then
        changed=$(cat "$stamp" "$wanted.tmp" | sort | uniq -u | cut -c67- | sort -u | paste -sd, -)
        reason="inputs changed: ${changed//,/, }"
    else
        for path in "${results[@]}"; do
            if [ ! -e "$path" ]; then
                reason="result $path is missing"
                break
            fi
        done
    fi

    # Keep the results. Touch the logs and reports first and the results last,
    # in the order of ORFS's rules, so that ORFS's date checks find each
    # result newer than its inputs in the checkout and the result before it.
    if [ -z "$reason" ]; then
        echo "flow: $stage kept, inputs unchanged"
        for pattern in "${outputs[@]}"; do
            for path in $pattern; do
                [ ! -e "$path" ] || touch "$path"
            done
        done
        for path in "${results[@]}"; do touch "$path"; done
        rm -f "$wanted"
        return
    fi

    # Clear the stage for its run
    echo "flow: $stage runs, $reason"
    rm -f "$stamp"
    drop_later "$stage"
    for path in "${results[@]}"; do rm -rf "$path"; done
    for pattern in "${outputs[@]}"; do
        for path in $pattern; do rm -rf "$path"; done
    done
    mv "$wanted.tmp" "$wanted"
}

# Record a stage that has run
record() {
    [ $# -eq 0 ] || usage
    if [ -f "$wanted" ]; then
        mv "$wanted" "$stamp"
        echo "flow: $stage stamp recorded"
    fi
}

case $action in
    begin) begin "$@" ;;
    record) record "$@" ;;
    *) usage ;;
esac
