# Router settings of its own

set_effort normal
