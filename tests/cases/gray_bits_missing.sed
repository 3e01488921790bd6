# Drops bit 17 of lane 1's time count from a Gray bit report
/^1 +time +17 /d
