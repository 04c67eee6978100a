# Top bump map

# Bump columns and the power net that each carries beside VSS
set bump_columns {{20.0 VDD} {70.0 VDD_DEC} {120.0 VDD_DEC} {170.0 VDD}}

# Bumps at 50 um pitch, power and VSS alternating along each row and column.
# The rows at 115 and 465 um lie over the channel below u_engine1 and over the
# north region, so their partition column carries VSS in place of VDD_DEC.
set bumps {
    {B00 VDD       20.0   15.0}
    {B01 VSS       70.0   15.0}
    {B02 VDD_DEC  120.0   15.0}
    {B03 VSS      170.0   15.0}
    {B10 VSS       20.0   65.0}
    {B11 VDD_DEC   70.0   65.0}
    {B12 VSS      120.0   65.0}
    {B13 VDD      170.0   65.0}
    {B20 VDD       20.0  115.0}
    {B21 VSS       70.0  115.0}
    {B22 VSS      120.0  115.0}
    {B23 VDD      170.0  115.0}
    {B30 VSS       20.0  165.0}
    {B31 VDD_DEC   70.0  165.0}
    {B32 VSS      120.0  165.0}
    {B33 VDD      170.0  165.0}
    {B40 VDD       20.0  215.0}
    {B41 VSS       70.0  215.0}
    {B42 VDD_DEC  120.0  215.0}
    {B43 VSS      170.0  215.0}
    {B50 VSS       20.0  265.0}
    {B51 VDD_DEC   70.0  265.0}
    {B52 VSS      120.0  265.0}
    {B53 VDD      170.0  265.0}
    {B60 VDD       20.0  315.0}
    {B61 VSS       70.0  315.0}
    {B62 VDD_DEC  120.0  315.0}
    {B63 VSS      170.0  315.0}
    {B70 VSS       20.0  365.0}
    {B71 VDD_DEC   70.0  365.0}
    {B72 VSS      120.0  365.0}
    {B73 VDD      170.0  365.0}
    {B80 VDD       20.0  415.0}
    {B81 VSS       70.0  415.0}
    {B82 VDD_DEC  120.0  415.0}
    {B83 VSS      170.0  415.0}
    {B90 VDD       20.0  465.0}
    {B91 VSS       70.0  465.0}
    {B92 VSS      120.0  465.0}
    {B93 VDD      170.0  465.0}
}
