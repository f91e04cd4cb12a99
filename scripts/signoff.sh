#!/bin/bash
# ----------------------------------------------------------------------------
# signoff.sh: whole sign-off of every level, then the own checks
# ----------------------------------------------------------------------------

# Run as: signoff.sh "LEVELS" CHECK... from the project's root, after make
# has built every level

levels=$1
shift
status=0

for level in $levels; do
  signoff run "signoff/$level.toml" -j 8 --record || status=1
done

# Own checks on the signed layouts, each in a make run of its own, whose
# parts run three at a time
for check in "$@"; do
  make --no-print-directory -j 3 "$check" TEST_STAGE=6_final CHECKS_STAGE=signoff || status=1
done

exit $status
