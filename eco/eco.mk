# Timing ECO stages
