# Shared by the tests of our own checks, which source it after setting work
#
# expect STATUS NAME PATTERN COMMAND..: the command must exit with STATUS
# and print a line matching PATTERN, so that a failure for some other
# reason (a missing file, a compile error) is not taken for the one wanted.
passed=0
failed=0
mkdir -p "$work"

expect() {
    local want=$1 name=$2 pattern=$3
    shift 3
    "$@" >"$work/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$want" ] && grep -q -E -- "$pattern" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok   $name: $(grep -E -- "$pattern" "$work/$name.log" | tail -n 1)"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $got, expected $want and a line matching '$pattern')"
        tail -n 20 "$work/$name.log" | sed 's/^/     /'
    fi
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
