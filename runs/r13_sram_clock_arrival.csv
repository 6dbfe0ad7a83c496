instance,clock_pin,launch_registers,capture_registers,arrival_SS_ps,launch_mean_SS_ps,launch_difference_SS_ps,capture_mean_SS_ps,capture_difference_SS_ps,arrival_FF_ps,launch_mean_FF_ps,launch_difference_FF_ps,capture_mean_FF_ps,capture_difference_FF_ps
u_checkpoint.g_macro[0].u_sram.u_macro,wclk,52,0,297.3,292.3,5.0,,,185.4,182.8,2.6,,
u_checkpoint.g_macro[0].u_sram.u_macro,rclk,71,41,296.4,307.7,-11.3,293.9,2.5,184.5,180.0,4.6,186.4,-1.8
u_checkpoint.g_macro[1].u_sram.u_macro,wclk,52,0,291.9,295.4,-3.5,,,180.5,185.8,-5.4,,
u_checkpoint.g_macro[1].u_sram.u_macro,rclk,71,40,290.9,307.7,-16.7,295.9,-5.0,179.6,180.0,-0.4,188.0,-8.4
u_checkpoint.g_macro[2].u_sram.u_macro,wclk,52,0,295.0,290.8,4.2,,,180.5,184.3,-3.9,,
u_checkpoint.g_macro[2].u_sram.u_macro,rclk,71,40,294.9,307.7,-12.7,287.4,7.5,180.4,180.0,0.4,184.0,-3.6
u_checkpoint.g_macro[3].u_sram.u_macro,wclk,52,0,288.2,289.5,-1.3,,,180.6,183.4,-2.8,,
u_checkpoint.g_macro[3].u_sram.u_macro,rclk,71,40,288.2,307.7,-19.5,286.8,1.4,180.6,180.0,0.7,183.4,-2.8
u_checkpoint.g_macro[4].u_sram.u_macro,wclk,52,0,296.6,290.0,6.6,,,185.5,182.3,3.2,,
u_checkpoint.g_macro[4].u_sram.u_macro,rclk,71,41,296.7,307.7,-11.0,287.6,9.2,185.6,180.0,5.6,182.3,3.3
u_checkpoint.g_macro[5].u_sram.u_macro,wclk,51,0,293.5,294.5,-0.9,,,173.8,181.8,-8.0,,
u_checkpoint.g_macro[5].u_sram.u_macro,rclk,71,41,292.6,307.7,-15.1,289.2,3.3,172.9,180.0,-7.1,183.5,-10.6
u_log.g_bank[0].u_sram.u_macro,wclk,52,0,301.2,293.8,7.4,,,176.0,172.4,3.6,,
u_log.g_bank[0].u_sram.u_macro,rclk,25,528,302.1,290.5,11.6,301.8,0.4,176.9,170.0,6.9,177.5,-0.6
u_log.g_bank[1].u_sram.u_macro,wclk,52,0,294.6,294.3,0.3,,,170.5,172.0,-1.5,,
u_log.g_bank[1].u_sram.u_macro,rclk,25,528,293.6,290.5,3.1,301.8,-8.1,169.7,170.0,-0.3,177.5,-7.8
u_log.g_bank[2].u_sram.u_macro,wclk,52,0,293.8,292.8,1.0,,,173.6,171.1,2.5,,
u_log.g_bank[2].u_sram.u_macro,rclk,25,528,294.4,290.5,3.9,301.8,-7.3,174.2,170.0,4.3,177.5,-3.2
u_log.g_bank[3].u_sram.u_macro,wclk,52,0,294.7,290.9,3.8,,,174.7,169.8,4.9,,
u_log.g_bank[3].u_sram.u_macro,rclk,25,528,294.8,290.5,4.3,301.8,-7.0,174.8,170.0,4.8,177.5,-2.7
u_queue.g_bank[0].g_slice[0].u_sram.u_macro,wclk,197,0,336.9,294.1,42.8,,,206.2,182.4,23.8,,
u_queue.g_bank[0].g_slice[0].u_sram.u_macro,rclk,29,1101,335.7,298.7,37.0,294.1,41.6,207.6,183.8,23.9,182.8,24.9
u_queue.g_bank[0].g_slice[1].u_sram.u_macro,wclk,197,0,328.3,292.4,35.9,,,198.2,180.3,17.9,,
u_queue.g_bank[0].g_slice[1].u_sram.u_macro,rclk,29,621,326.7,298.7,28.0,296.0,30.7,199.1,183.8,15.3,184.4,14.7
u_queue.g_bank[0].g_slice[2].u_sram.u_macro,wclk,221,0,337.7,297.2,40.5,,,207.0,185.0,21.9,,
u_queue.g_bank[0].g_slice[2].u_sram.u_macro,rclk,29,1334,335.4,298.7,36.7,294.0,41.4,207.3,183.8,23.6,181.6,25.7
u_queue.g_bank[1].g_slice[0].u_sram.u_macro,wclk,197,0,340.8,294.1,46.7,,,205.0,182.4,22.6,,
u_queue.g_bank[1].g_slice[0].u_sram.u_macro,rclk,29,1101,334.4,298.7,35.7,294.1,40.4,203.8,183.8,20.0,182.8,21.0
u_queue.g_bank[1].g_slice[1].u_sram.u_macro,wclk,197,0,330.4,292.4,38.1,,,195.4,180.3,15.1,,
u_queue.g_bank[1].g_slice[1].u_sram.u_macro,rclk,29,621,321.7,298.7,23.0,296.0,25.7,191.8,183.8,8.0,184.4,7.4
u_queue.g_bank[1].g_slice[2].u_sram.u_macro,wclk,221,0,340.9,297.2,43.7,,,205.1,185.0,20.0,,
u_queue.g_bank[1].g_slice[2].u_sram.u_macro,rclk,29,1334,331.5,298.7,32.8,294.0,37.5,200.8,183.8,17.0,181.6,19.2
u_queue.g_bank[2].g_slice[0].u_sram.u_macro,wclk,197,0,337.6,294.1,43.5,,,200.9,182.4,18.5,,
u_queue.g_bank[2].g_slice[0].u_sram.u_macro,rclk,29,1101,334.5,298.7,35.8,294.1,40.4,201.1,183.8,17.3,182.8,18.4
u_queue.g_bank[2].g_slice[1].u_sram.u_macro,wclk,197,0,326.5,292.4,34.2,,,190.4,180.3,10.0,,
u_queue.g_bank[2].g_slice[1].u_sram.u_macro,rclk,29,621,319.9,298.7,21.2,296.0,23.9,187.4,183.8,3.6,184.4,3.0
u_queue.g_bank[2].g_slice[2].u_sram.u_macro,wclk,221,0,338.1,297.2,40.9,,,201.3,185.0,16.3,,
u_queue.g_bank[2].g_slice[2].u_sram.u_macro,rclk,29,1334,334.5,298.7,35.8,294.0,40.5,201.1,183.8,17.4,181.6,19.5
u_queue.g_bank[3].g_slice[0].u_sram.u_macro,wclk,197,0,334.1,294.1,39.9,,,199.6,182.4,17.2,,
u_queue.g_bank[3].g_slice[0].u_sram.u_macro,rclk,29,1101,333.1,298.7,34.4,294.1,39.1,200.6,183.8,16.8,182.8,17.8
u_queue.g_bank[3].g_slice[1].u_sram.u_macro,wclk,197,0,324.3,292.4,32.0,,,190.4,180.3,10.1,,
u_queue.g_bank[3].g_slice[1].u_sram.u_macro,rclk,29,621,321.4,298.7,22.7,296.0,25.4,189.2,183.8,5.4,184.4,4.8
u_queue.g_bank[3].g_slice[2].u_sram.u_macro,wclk,221,0,334.4,297.2,37.2,,,199.9,185.0,14.9,,
u_queue.g_bank[3].g_slice[2].u_sram.u_macro,rclk,29,1334,330.6,298.7,31.9,294.0,36.6,198.0,183.8,14.2,181.6,16.4
