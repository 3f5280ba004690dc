# fail MESSAGE: report a check that cannot run or has failed, in the form the run scripts count, and stop
fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}
