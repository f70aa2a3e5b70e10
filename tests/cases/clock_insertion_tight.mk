# limits that no clock tree meets
FLAT_INSERTION_LIMIT = 1
FLAT_SKEW_LIMIT = 1
